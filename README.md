# Zunyite-IMD

Zunyite-IMD is the intra 4x4 mode-decision and reconstruction block of a
multichannel H.264 encoder. For every 4x4 luma block it builds the nine intra
predictions, picks the cheapest by SAD plus mode bits, quantizes the residual,
and reconstructs the block so that the next block predicts from it. Blocks of
two independent macroblocks alternate in fixed slots, so each block's
neighbors are ready in time. The block is closed as one flat hardened macro,
`zunyite_imd`, in IHP SG13G2 at 133 MHz, with nine SRAM macros on the SRAM
release that withdraws the 512x64 macro.

![Routed layout of run R21 without fill cells, standard cells colored by unit and the nine SRAM macros outlined](runs/layout.png)

**Status: signed off.** R21 is `make signoff RECORD=--record` from a clean
checkout of 3098b23 with 8 threads. Its build folder held the SRAM release,
netlist and databases up to routing of R18, a clean run of b3e15ab from an
empty build folder, with their content stamps. None of their inputs changed
between the two commits, so make began at the first ECO round and ran every
later stage to GDS, the hand-off views, the whole sign-off and the project's
own checks. It ended SIGNOFF PASS
with 28 checks passed, and the scan shift simulation (eight chains),
the four-state run, the routed floorplan check and the hand-off SDC check
passed on its layout. `signoff/pending` is empty. The run record is
`runs/r21_closure.rst`, the sign-off lines are in
`runs/excerpts/r21_signoff.txt`, and `runs/signoff.csv` holds R21's figures.

Every figure below rests on the kit's own standard-cell Liberty views,
revision 0.1.4, at the slow, typical and fast corners, in the flow as in
sign-off. Release 1.1 and the runs before R18 were timed on the OpenROAD
flow's copy of the views, revision 0.1.3, whose input pins are lighter.

Release 1.2 (tag `v1.2`) is R21's block. The release bars,
`signoff run signoff/zunyite_imd.toml --release` on R21's build, passed too:
SIGNOFF PASS with 30 checks passed, among them the lock and the comparison with
R21's recorded figures (`runs/excerpts/r21_release.txt`).

## Targets and results

All figures are from R21's sign-off unless the row says otherwise. Timing is
at the slow corner with 5% OCV and 250 ps of uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 7.5 ns at slow, 1.08 V, 125 C | +0.139 ns, `u_fwd_quant.residual[143]` from `u_mode_sel.diagonal_available` | R21, sign-off |
| Hold | met at every corner, 50 ps uncertainty | +0.087 ns at slow, +0.072 ns at typical, +0.040 ns at fast | R21, sign-off |
| Clock tree | clock slew 150 ps at typical, port registers within 0.5 ns of the mean | 123.4 ps, 0.415 ns (`ctx_din_q[45]`, early) | R21, sign-off |
| `axi_clk` | 15 ns, synchronous to `clk` | met | R21, sign-off |
| Clear paths into the other clock | timed like any path between the two clocks | from `axi_rst_n` into `clk` setup +0.790 ns and hold +0.382 ns; from `rst_n` into `axi_clk` +0.514 ns and +1.088 ns (worst of the three corners) | R21, own timing of the final database |
| Scan shift mode | 25 MHz | setup and hold met; `scan_en` timed into all 4,860 scan flops and 120 clock gates, setup +21.343 ns at slow and hold +0.251 ns at fast | R21, sign-off and own timing of the final database |
| West pixel stream | input 3.0 ns, ready output 3.0 ns | +1.114 ns input (`pix_in_data[3]` to `u_ingest.ready_q`), +2.953 ns ready | R21, sign-off |
| East coefficient stream | output 3.0 ns | +3.259 ns | R21, sign-off |
| East reconstructed-pixel stream | output 3.8 ns | +2.218 ns | R21, sign-off |
| AXI4-Lite | input and output 7.5 ns | +0.907 ns input, +6.128 ns output | R21, sign-off |
| Slew, capacitance, fanout | the Liberty limits | met; worst capacitance 48.6 fF of 64 fF and slew 0.456 ns of 0.595 ns, both at SRAM pins, fanout 8 of 8 | R21, sign-off |
| Static IR drop | 2.5% per rail | 0.101% on VDD (1.21 mV) and 0.059% on VSS (0.713 mV) at 21.4 mW of workload power | R21, sign-off |
| DRC and LVS | clean | clean (DRC 3 of 3, LVS 13 of 13 items), SRAMs as the kit's black boxes | R21, sign-off |
| Antenna | no net over the ratio | met | R21, sign-off |
| Throughput | 192 cycles per macroblock with five lanes | 192 | R21, sign-off bench, `+test=workload` |
| Pair latency | 538 cycles with five lanes | 526, on RTL and on both netlists | R21, sign-off bench and gatesim |
| Reconstruction loop | 24 cycles with five lanes | 18, on RTL and on both netlists | R21, sign-off bench and gatesim |
| Size | about 51,000 instances and 0.84 mm2 of standard cells planned at five lanes (the plan's 32,000 instances were for nine lanes) | 47,351 cells after synthesis, 44,914 without buffers and ties, 4,860 flops, 831,218 um2 of standard cells routed | R21, synthesis and sign-off |
| Outline and utilization | 2:1, 53% at RTL freeze, die at most 3,125,000 um2 | die 3,121,311 um2, core 2,464.32 x 1,232.28 um, 52.9% routed | R21, sign-off and `make check-routed` |
| Coverage | 90% lines and branches | 100% and 100% | R21, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | R21, sign-off mutants |
| Scan chains | every flop in one of eight chains, shift at 40 ns | 8 chains pass, 4,860 flops | R21, `tests/run_scan_shift.sh` |

SRAM timing comes from the kit's slow, typical and fast Liberty views of the
macros.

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

The project needs the IHP SG13G2 kit (`PDK_ROOT`), whose own Liberty views
time the standard cells, the OpenROAD flow's platform files for the kit
(`FLOW_HOME`, for the extraction rules), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and
`signoff`, the sign-off command, which judges every result. Only a `signoff`
verdict of SIGNOFF PASS counts as signed off.

## Use

```
make test        # what CI runs: model, sign-off function checks, flow through placement, early sign-off, four-state run
make place       # synthesis, floorplan, power grid, scan chains, placement
make route       # clock trees, global and detailed routing
make eco         # timing ECO on the routed database: two rounds, then a last round on their extraction where needed
make finish      # checks, netlist, DEF, LEF, SPEF and GDS
make views       # hand-off views: a timing model per corner, the parasitics, plain SDC of each mode and corner
make check-handoff-sdc  # each hand-off SDC read on its own and timed against the project's constraints
make path-report # scan_en in shift mode and the clear paths into the other clock, on the final block at each corner
make signoff     # every stage, the views, the whole sign-off and the project's own checks
make picture     # layout picture of the routed block by unit
make flow-tests  # the flow's own checks, each on its bad inputs
```

Build products go to `build/`. Make a link from `build` to a folder on a
large disk before the first run if you like. Each stage saves a database and
is redone only when the content of its inputs changes. `THREADS` sets the
thread count of every OpenROAD stage (8 by default), so that runs repeat.

## Open items

Nothing is open against sign-off: `signoff/pending` is empty. The items below
are weaknesses that R21 passes with, and work that was not done.

- R21 did not start from an empty build folder. R22, `make signoff RECORD=--record` from a clean checkout of c5c9e44 with an empty build folder and 8 threads, gave the same netlist and the same floorplan, placement, clock tree, routing, ECO and final databases as R18 and R21 bit for bit (MD5 of each file), and the same final netlist and DEF. Its GDS has the same size and differs from R21's in 2,184 bytes from the first record on, which holds the time of writing; it was not compared shape by shape. R22 was stopped while writing the views, so its own sign-off did not run (`runs/r21_closure.rst`).
- The cut of the clear paths inside one clock rests on the four-state run, which starts every register without a reset unknown, but runs one stimulus, on the RTL only. On R18's final netlist with the kit's cell models the same run did not get its traffic through in 6,000 cycles, and that was not pursued.
- Estimates before detailed routing stay optimistic. In R18 the routing stage closed to -0.313 ns on global routes and the extraction read -0.441 ns; the first ECO round then reached +0.115 ns in R21. Buffering weak drivers in the routing stage was not tried.
- The core grid has no Metal5 straps over the standard cells (the requirements put the grid on Metal5 and TopMetal1). In this kit Metal5 runs parallel to the Metal1 rails, and a trial grid with core straps on Metal5 left rails unconnected (`PDN-0179`), as the specification explains. Metal5 carries straps over every SRAM.
- Layer density was not checked: sign-off judges the kit's density rules only after fill, and the block has no metal or active fill, which the chip's fill provides (R21 prints "density was not checked").
- The routing stage routes a third time when its second antenna check still finds a net over the ratio, as in R15 and R18 (one net, `runs/r21_closure.rst`).

## Release

Release 1.2 is tagged `v1.2`. Its flow, RTL, constraints and sign-off
configuration are those of 3098b23, the commit that R21 checked out, and the
later commits up to the tag add only run records, recorded figures, the
picture, the pin and macro tables, the documents and `make path-report`, a
report that changes no stage. R21's synthesis, floorplan, placement, clock
tree and routing are R18's, the clean run of b3e15ab, whose inputs 3098b23
does not change.

`signoff run signoff/zunyite_imd.toml --release` on R21's build folder, in
the project's tree at 411f00d with R21's recorded figures, ended SIGNOFF PASS
with 30 checks passed: the lock and the record check passed besides R21's 28.
Its DRC check did not run the kit's extra rules, which it leaves out of a
release of over 10,000 cells, and ran 590 rules clean; R21's own sign-off
ran 862 rules clean (`runs/excerpts/r21_release.txt`).

| Result | Run |
|---|---|
| Sign-off of the block: SIGNOFF PASS, 28 checks passed, nothing pending | R21 (`make signoff RECORD=--record`) |
| The flow stops when a view or netlist names the withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist: the release step leaves its views out, and synthesis, `make views` and `tests/test_withdrawn_macro.sh` check for it, the test on a bad input that names it | R18 and R21 (`make signoff`: the release step, synthesis, the netlist and the views clean of it), and `tests/test_withdrawn_macro.sh` run in R21's checkout on its build (PASS) |
| Simulation of the synthesized and the final netlists gives the RTL's pair latency (526 cycles) and reconstruction loop (18 cycles) | R21, sign-off gatesim |

Release 1.1 (tag `v1.1`) was R15's block. It signed off with setup
+0.035 ns and hold +0.002 ns, timed on the Liberty revision 0.1.3
(`runs/r15_closure.rst`). Release 1.0 (tag `v1.0`) was the routed block of
R13, which missed setup by 0.006 ns, hold by 0.016 ns and capacitance by
3.2 fF and was not signed off (`runs/r13_closure.rst`).

The hand-off views, the pin and macro tables and the bank map are described
in the integration notes. `make views` builds the views, among them plain SDC
of each mode and corner written from the final database, and
`make handoff-tables` the tables, which were last written from R21.
