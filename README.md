# Zunyite-IMD

Zunyite-IMD is the intra 4x4 mode-decision and reconstruction block of a
multichannel H.264 encoder. For every 4x4 luma block it builds the nine intra
predictions, picks the cheapest by SAD plus mode bits, quantizes the residual,
and reconstructs the block so that the next block predicts from it. Blocks of
two independent macroblocks alternate in fixed slots, so each block's
neighbors are ready in time. The block is closed as one flat hardened macro,
`zunyite_imd`, in IHP SG13G2 at 133 MHz, with nine SRAM macros on the SRAM
release that withdraws the 512x64 macro.

![Routed layout of run R14 without fill cells, standard cells colored by unit and the nine SRAM macros outlined](runs/layout.png)

**Status: not signed off.** The latest clean run is R14,
`make signoff RECORD=--record` from a clean checkout of 03fcd81 in one go:
every stage to GDS, the hand-off views, the whole sign-off and the project's
own checks. It ended SIGNOFF FAIL with 26 checks passed. One miss remained:

- setup -0.032 ns at one endpoint, `u_fwd_quant.residual[98]`, behind a
  sg13g2_nand4_1 that drives 296 um of wire.

`signoff/pending` is empty from this commit on, since trial T9 (below) met
setup with the ECO change, and sign-off fails a pending row with nothing under
it. The next clean run judges that; if setup misses again, the row returns
with that run's figure.

Hold (+0.033 ns) and capacitance (294 fF against 300) pass in R14, and the
electrical and slack checks failed besides the setup miss only because the
pending list still named them; their rows are gone. Scan shift (eight chains),
the four-state run and the routed floorplan check pass on R14's layout. The
run record `runs/r14_closure.rst` gives the cause and the trials.

Release 1.0 (tag `v1.0`) is the routed block of the earlier run R13, which
missed setup by 0.006 ns, hold by 0.016 ns and capacitance by 3.2 fF
(`runs/r13_closure.rst`).

### Since R14

The ECO now times the nets that it changes on placement estimates instead of
wire-load models, and gives a buffer to each driver that still leaves a path
short with more than 1.0 ns of slew. No clean `make signoff` has this change
yet. Trial T9 ran both ECO rounds with it on R14's routed database (whose
stages up to routing repeated R13's figures) and then `make signoff`: SIGNOFF
PASS with 28 checks passed, setup +0.035 ns, hold +0.002 ns, and the scan
shift, four-state and routed floorplan checks passed
(`runs/excerpts/t9_signoff.txt`). A trial is not a clean run, so the block is
not signed off until `make signoff` from a clean checkout passes. The hold
figure is thin: in T9 the ECO's hold repair counted placement estimates on a
net whose routed wire is lighter, and left that path at +0.002 ns where it
aimed for +0.040 ns (`runs/r14_closure.rst`).

## Targets and results

All figures are from R14's sign-off unless the row says otherwise; the port rows are from R13, whose port figures were read and R14's were not. Timing is
at the slow corner with 5% OCV and 250 ps of uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 7.5 ns at slow, 1.08 V, 125 C | -0.032 ns at 1 of 10,516 endpoints, `u_fwd_quant.residual[98]` | R14, sign-off |
| Hold | met at every corner, 50 ps uncertainty | +0.107 ns at slow, +0.069 ns at typical, +0.033 ns at fast | R14, sign-off |
| Clock tree | clock slew 150 ps at typical, port registers within 0.5 ns of the mean | 119.5 ps, 0.457 ns | R14, sign-off |
| `axi_clk` | 15 ns, synchronous to `clk` | met | R14, sign-off |
| Scan shift mode | 25 MHz | setup and hold met | R14, sign-off |
| West pixel stream | input 3.0 ns, ready output 3.0 ns | +2.627 ns input, +2.875 ns ready | R13, sign-off |
| East coefficient stream | output 3.0 ns | +2.838 ns | R13, sign-off |
| East reconstructed-pixel stream | output 3.8 ns | +1.997 ns | R13, sign-off |
| AXI4-Lite | input and output 7.5 ns | +0.892 ns input, +6.101 ns output | R13, sign-off |
| Slew, capacitance, fanout | the Liberty limits | met; worst 294 fF (limit 300) | R14, sign-off |
| Static IR drop | 2.5% per rail | 0.083% on VDD (0.995 mV) and 0.057% on VSS at 21.2 mW of workload power | R14, sign-off |
| DRC and LVS | clean | clean (DRC 3 of 3, LVS 13 of 13 items), SRAMs as the kit's black boxes | R14, sign-off |
| Antenna | no net over the ratio | met | R14, sign-off |
| Throughput | 192 cycles per macroblock with five lanes | 192 | R14, sign-off bench, `+test=workload` |
| Pair latency | 538 cycles with five lanes | 526, on RTL and on both netlists | R14, sign-off bench and gatesim |
| Reconstruction loop | 24 cycles with five lanes | 18, on RTL and on both netlists | R14, sign-off bench and gatesim |
| Size | about 32,000 instances planned | 47,351 cells after synthesis, 44,914 without buffers and ties | R14, synthesis and sign-off |
| Outline and utilization | 2:1, 53% at RTL freeze, die at most 3,125,000 um2 | die 3,121,311 um2, core 2,464.32 x 1,232.28 um, 52.9% routed | R14, sign-off and `make check-routed` |
| Coverage | 90% lines and branches | 100% and 100% | R14, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | R14, sign-off mutants |
| Scan chains | every flop in one of eight chains, shift at 40 ns | 8 chains pass, 4,860 flops | R14, `tests/run_scan_shift.sh` |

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

The figures below are from R14.

- Setup misses by 0.032 ns at `u_block_path.u_fwd_quant.residual[98]`, from `u_mode_sel.top_available`. On that path a sg13g2_nand4_1, the kit's only NAND4, drives 296 um of wire (91 fF, 1.41 ns), and the ECO could not rebuffer on extracted wires. The flow's change after R14 is in no clean run yet.
- The core grid has no Metal5 straps over the standard cells (the requirements put the grid on Metal5 and TopMetal1). In this kit Metal5 runs parallel to the Metal1 rails, and a trial grid with core straps on Metal5 left rails unconnected (`PDN-0179`), as the specification explains. Metal5 carries straps over every SRAM, and the drop is 0.083% against 2.5%.
- The ECO's hold repair counts placement estimates on nets that it tries moves on, where the routed wire can be lighter: in trial T9 it left one path at +0.002 ns against its 0.04 ns margin.
- The routing stage took 3,558 s in R14 against 2,744 s in R13; the cause was not analysed.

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
`make handoff-tables` the tables, which were last written from R14.
