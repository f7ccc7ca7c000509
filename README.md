# Zunyite-IMD

Zunyite-IMD is the intra 4x4 mode-decision and reconstruction block of a
multichannel H.264 encoder. For every 4x4 luma block it builds the nine intra
predictions, picks the cheapest by SAD plus mode bits, quantizes the residual,
and reconstructs the block so that the next block predicts from it. Blocks of
two independent macroblocks alternate in fixed slots, so each block's
neighbors are ready in time. The block is closed as one flat hardened macro,
`zunyite_imd`, in IHP SG13G2 at 133 MHz, with nine SRAM macros on the SRAM
release that withdraws the 512x64 macro.

![Routed layout of run R13 without fill cells, standard cells colored by unit and the nine SRAM macros outlined](runs/layout.png)

**Status: not signed off.** Release 1.0 is the routed block of run R13,
`make signoff RECORD=--record` from a clean checkout of c047a37 in one go:
every stage to GDS, the hand-off views, the whole sign-off and the project's
own checks. It ended SIGNOFF FAIL with 25 checks passed. Three misses of a few
picoseconds remain, each in `signoff/pending` with its R13 figure:

- setup -0.006 ns at one read register (`bank_rd_q[8]`, from bank 3),
- hold -0.016 ns at the slow corner at two SRAM write-data pins (`A_DIN[32]` of banks 0 and 1),
- 303.2 fF on one repair buffer's output (limit 300).

Clock slew and port skew, which failed in R12, pass. The clocks check failed
in R13 only because the pending list still named them. With the list updated,
a rerun of slack, clocks and electrical on R13's layout reads OPEN, PASS and
OPEN (`runs/excerpts/r13_signoff.txt`). Scan shift (eight chains) and the
four-state run pass. The routed floorplan check fails on one read register
that legalization left two rows below the read box. The run record
`runs/r13_closure.rst` gives the causes and the trials.

### Since release 1.0

The flow after release 1.0 runs a second ECO round on the repaired block's
extraction (`make eco` builds both rounds) and holds the read box's cells in
place through the routing stage's legalization and every antenna repair.
Neither change has been in a clean `make signoff` yet. In trial T7 the second
round ran on a routed database whose figures matched R13's at every stage,
and sign-off passed 28 checks on its layout, slack, clocks and electrical
among them (setup +0.021 ns, hold +0.040 ns). Its one failed check, record,
compared with R12's recorded figures, which the trial's copy still held.
Trial T8 showed the held read box on the routing stage up to its first
antenna repair. Both trials are in `runs/r13_closure.rst`.

## Targets and results

All figures are from R13's sign-off unless the row says otherwise. Timing is
at the slow corner with 5% OCV and 250 ps of uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 7.5 ns at slow, 1.08 V, 125 C | -0.006 ns at 1 of 10,516 endpoints, a read register behind bank 3 | R13, sign-off |
| Hold | met at every corner, 50 ps uncertainty | -0.016 ns at 2 SRAM write-data pins at slow, +0.006 ns at typical and fast | R13, sign-off |
| Clock tree | clock slew 150 ps at typical, port registers within 0.5 ns of the mean | 120 ps, 0.471 ns | R13, sign-off |
| `axi_clk` | 15 ns, synchronous to `clk` | met | R13, sign-off |
| Scan shift mode | 25 MHz | setup met, hold as above | R13, sign-off |
| West pixel stream | input 3.0 ns, ready output 3.0 ns | +2.627 ns input, +2.875 ns ready | R13, sign-off |
| East coefficient stream | output 3.0 ns | +2.838 ns | R13, sign-off |
| East reconstructed-pixel stream | output 3.8 ns | +1.997 ns | R13, sign-off |
| AXI4-Lite | input and output 7.5 ns | +0.892 ns input, +6.101 ns output | R13, sign-off |
| Slew, capacitance, fanout | the Liberty limits | 303.2 fF on one repair buffer (limit 300), slew and fanout met | R13, sign-off |
| Static IR drop | 2.5% per rail | 0.081% on VDD (0.97 mV) and 0.057% on VSS at 21.2 mW of workload power | R13, sign-off |
| DRC and LVS | clean | clean (DRC 3 of 3, LVS 13 of 13 items), SRAMs as the kit's black boxes | R13, sign-off |
| Antenna | no net over the ratio | met | R13, sign-off |
| Throughput | 192 cycles per macroblock with five lanes | 192 | R13, sign-off bench, `+test=workload` |
| Pair latency | 538 cycles with five lanes | 526, on RTL and on both netlists | R13, sign-off bench and gatesim |
| Reconstruction loop | 24 cycles with five lanes | 18, on RTL and on both netlists | R13, sign-off bench and gatesim |
| Size | about 32,000 instances planned | 47,351 cells after synthesis, 44,914 without buffers and ties | R13, synthesis and sign-off |
| Outline and utilization | 2:1, 53% at RTL freeze, die at most 3,125,000 um2 | die 3,121,311 um2, core 2,464.32 x 1,232.28 um, 52.9% routed | R13, sign-off and `make check-routed` |
| Coverage | 90% lines and branches | 100% and 100% | R13, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | R13, sign-off mutants |
| Scan chains | every flop in one of eight chains, shift at 40 ns | 8 chains pass, 4,860 flops | R13, `tests/run_scan_shift.sh` |

SRAM timing comes from the kit's slow, typical and fast Liberty views of the
macros. Standard cells are timed with the Liberty views that sign-off reads.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `zunyite_imd` |
| `tb/` | Self-checking testbench `zunyite_imd_tb` and unit tests |
| `model/` | Reference model and the generator of the bench vectors |
| `tests/` | The project's own checks, generated bench vectors and bad inputs in `tests/cases/` |
| `flow/` | Tcl flow: `lib/` procedures, `zunyite_imd/` block settings, `stages/` stage scripts, constraints, `wires/` estimate-against-extraction scripts |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, integration notes, design review, verification |
| `runs/` | Table of runs, run records, layout picture and report excerpts |

## Tools

The project needs the IHP SG13G2 kit (`PDK_ROOT`), the OpenROAD flow's
platform files for the kit (`FLOW_HOME`, for the Liberty views that sign-off
reads and the extraction rules), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and
`signoff`, the sign-off command, which judges every result. Only a `signoff`
verdict of SIGNOFF PASS counts as signed off.

## Use

```
make test        # what CI runs: model, sign-off function checks, flow through placement, early sign-off, four-state run
make place       # synthesis, floorplan, power grid, scan chains, placement
make route       # clock trees, global and detailed routing
make eco         # timing ECO on the routed database, two rounds
make finish      # checks, netlist, DEF, LEF, SPEF and GDS
make views       # hand-off views, one timing model per corner
make signoff     # every stage, the views, the whole sign-off and the project's own checks
make picture     # layout picture of the routed block by unit
make flow-tests  # the flow's own checks, each on its bad inputs
```

Build products go to `build/`. Make a link from `build` to a folder on a
large disk before the first run if you like. Each stage saves a database and
is redone only when the content of its inputs changes. `THREADS` sets the
thread count of every OpenROAD stage (8 by default), so that runs repeat.

## Open items

The figures below are from R13.

- Setup misses by 0.006 ns at `u_nbr_store.bank_rd_q[8]`, from bank 3. The flow's own extraction after the ECO read the same figure.
- Hold misses by 0.016 ns at the slow corner at `A_DIN[32]` of banks 0 and 1, from `u_nbr_store.bank_din_q[32]`. The ECO's hold buffers and reroutes were timed on wire-load estimates until the final extraction.
- One repair buffer (`fanout26690`) drives 303.2 fF (limit 300).
- The routed floorplan check fails: `u_nbr_store.bank_rd_q[50]` sits two rows below the read box, one row past what the check allows. Legalization after the fences are dissolved moved it.
- The core grid has no Metal5 straps over the standard cells (the requirements put the grid on Metal5 and TopMetal1). In this kit Metal5 runs parallel to the Metal1 rails, and a trial grid with core straps on Metal5 left rails unconnected (`PDN-0179`), as the specification explains. Metal5 carries straps over every SRAM, and the drop is 0.081% against 2.5%.

## Release

Release 1.0 is tagged `v1.0`. Its flow, RTL and constraints are those of
c047a37, the commit that R13 checked out, and the later commits up to the tag
add only documents and run records. A clean checkout of the tag and
`make signoff` give R13's figures, since every stage repeated its figures
exactly between trial T6b and R13. The release is not signed off (see Status).

| Result | Run |
|---|---|
| The flow stops when a view or netlist names the withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist: the release step leaves its views out, and synthesis, `make views` and `tests/test_withdrawn_macro.sh` check for it, the test on a bad input that names it | R13 (`make signoff`), and `tests/test_withdrawn_macro.sh` run in R13's checkout (PASS) |
| Simulation of the synthesized and the final netlists gives the RTL's pair latency (526 cycles) and reconstruction loop (18 cycles) | R13, sign-off gatesim |

The hand-off views, the pin and macro tables and the bank map are described
in the integration notes. `make views` builds the views and
`make handoff-tables` the tables, which were last written from R13.
