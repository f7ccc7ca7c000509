# Zunyite-IMD

Zunyite-IMD is the intra 4x4 mode-decision and reconstruction block of a
multichannel H.264 encoder. For every 4x4 luma block it builds the nine intra
predictions, picks the cheapest by SAD plus mode bits, quantizes the residual,
and reconstructs the block so that the next block predicts from it. Blocks of
two independent macroblocks alternate in fixed slots, so each block's
neighbors are ready in time. The block is closed as one flat hardened macro,
`zunyite_imd`, in IHP SG13G2 at 133 MHz, with nine SRAM macros on the SRAM
release that withdraws the 512x64 macro.

![Routed layout of run R15 without fill cells, standard cells colored by unit and the nine SRAM macros outlined](runs/layout.png)

**Status: signed off.** R15 is `make signoff RECORD=--record` from a clean
checkout of ef8d775 in one go, with an empty build folder and 8 threads: every
stage to GDS, the hand-off views, the whole sign-off and the project's own
checks. It ended SIGNOFF PASS with 28 checks passed, and the scan shift
simulation (eight chains), the four-state run and the routed floorplan check
passed on its layout. `signoff/pending` is empty. The run record is
`runs/r15_closure.rst`, the sign-off lines are in
`runs/excerpts/r15_signoff.txt`, and `runs/signoff.csv` holds R15's figures.

Release 1.1 (tag `v1.1`) is R15's block. The release bars,
`signoff run signoff/zunyite_imd.toml --release` on R15's build, passed too:
SIGNOFF PASS with 30 checks passed, among them the lock and the comparison with
R15's recorded figures (`runs/excerpts/r15_release.txt`).

Two margins of R15 are thin, and any change that moves the routing can turn
them into misses: setup +0.035 ns at `u_fwd_quant.residual[98]`, and hold
+0.002 ns at `A_DIN[46]` of the mode memory at the fast corner, where the
ECO's hold repair counted a placement estimate heavier than the routed wire.

**Release 1.2 is not out yet, and 1.1 stays the signed-off release.** The flow
at the head of the repository mends both margins: the ECO's setup repair aims
at +0.12 ns, which brings the weak driver on R15's worst path into its reach,
and a last ECO round resizes for setup and puts delay cells in front of
hold-critical pins on the extracted wires. The hand-off constraints are now
plain SDC for each mode and corner, written from the final database and
checked on their own (`make check-handoff-sdc`). Trial T12b ran this ECO on
B16, a clean build of R15's flow, and then finishing, the views and the whole
sign-off: SIGNOFF PASS with 29 checks passed, with setup +0.137 ns and hold +0.099, +0.081 and
+0.039 ns at slow, typical and fast (`runs/t12_last_eco_round.rst`). No clean
run of this flow has finished yet: R16 and R17 were stopped during routing
when trials showed their flows short, so the closing run of 1.2 is still to
be made.

## Targets and results

All figures are from R15's sign-off unless the row says otherwise. Timing is
at the slow corner with 5% OCV and 250 ps of uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 7.5 ns at slow, 1.08 V, 125 C | +0.035 ns, `u_fwd_quant.residual[98]` | R15, sign-off |
| Hold | met at every corner, 50 ps uncertainty | +0.088 ns at slow, +0.064 ns at typical, +0.002 ns at fast | R15, sign-off |
| Clock tree | clock slew 150 ps at typical, port registers within 0.5 ns of the mean | 119.5 ps, 0.456 ns | R15, sign-off |
| `axi_clk` | 15 ns, synchronous to `clk` | met | R15, sign-off |
| Scan shift mode | 25 MHz | setup and hold met | R15, sign-off |
| West pixel stream | input 3.0 ns, ready output 3.0 ns | +2.623 ns input, +2.906 ns ready | R15, sign-off |
| East coefficient stream | output 3.0 ns | +2.820 ns | R15, sign-off |
| East reconstructed-pixel stream | output 3.8 ns | +1.962 ns | R15, sign-off |
| AXI4-Lite | input and output 7.5 ns | +0.998 ns input, +6.101 ns output | R15, sign-off |
| Slew, capacitance, fanout | the Liberty limits | met; worst 294 fF (limit 300) | R15, sign-off |
| Static IR drop | 2.5% per rail | 0.083% on VDD (0.995 mV) and 0.057% on VSS at 21.2 mW of workload power | R15, sign-off |
| DRC and LVS | clean | clean (DRC 3 of 3, LVS 13 of 13 items), SRAMs as the kit's black boxes | R15, sign-off |
| Antenna | no net over the ratio | met | R15, sign-off |
| Throughput | 192 cycles per macroblock with five lanes | 192 | R15, sign-off bench, `+test=workload` |
| Pair latency | 538 cycles with five lanes | 526, on RTL and on both netlists | R15, sign-off bench and gatesim |
| Reconstruction loop | 24 cycles with five lanes | 18, on RTL and on both netlists | R15, sign-off bench and gatesim |
| Size | about 51,000 instances and 0.84 mm2 of standard cells planned at five lanes (the plan's 32,000 instances were for nine lanes) | 47,351 cells after synthesis, 44,914 without buffers and ties, 4,860 flops, 829,264 um2 of standard cells routed | R15, synthesis and sign-off |
| Outline and utilization | 2:1, 53% at RTL freeze, die at most 3,125,000 um2 | die 3,121,311 um2, core 2,464.32 x 1,232.28 um, 52.9% routed | R15, sign-off and `make check-routed` |
| Coverage | 90% lines and branches | 100% and 100% | R15, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | R15, sign-off mutants |
| Scan chains | every flop in one of eight chains, shift at 40 ns | 8 chains pass, 4,860 flops | R15, `tests/run_scan_shift.sh` |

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
make signoff     # every stage, the views, the whole sign-off and the project's own checks
make picture     # layout picture of the routed block by unit
make flow-tests  # the flow's own checks, each on its bad inputs
```

Build products go to `build/`. Make a link from `build` to a folder on a
large disk before the first run if you like. Each stage saves a database and
is redone only when the content of its inputs changes. `THREADS` sets the
thread count of every OpenROAD stage (8 by default), so that runs repeat.

## Open items

Nothing is open against sign-off for release 1.1, whose figures are R15's.
Release 1.2 waits for its closing run.

- Release 1.2 needs one `make signoff RECORD=--record` from a clean checkout of the current flow, then `signoff run signoff/zunyite_imd.toml --release` on its build. The flow's changes since R15 (the ECO's setup aim, its last round and the hand-off SDC) ran only in trials on B16's databases, the last round in T12b through the whole sign-off; two clean runs (R16, R17) were stopped during routing when trials showed their flows short (`runs/t12_last_eco_round.rst`).
- R15's hold is thin: +0.002 ns at `A_DIN[46]` of the mode memory at the fast corner. The ECO's hold repair times a net that it has tried a move on by its placement estimate (0.125 pF against 0.086 pF extracted there). The last ECO round now puts delay cells in front of such pins on the extracted wires (T12b: +0.039 ns at fast), pending the clean run.
- R15's setup margin is +0.035 ns at `residual[98]`, behind the sg13g2_nand4_1 that drives `chosen_prediction[44]` 296 um. Fencing the mode selector's decision logic between the lanes and the prediction select was tried four ways and none landed: the placer's own fence diverged (`GPL-0305`), the packed fence with a second placement broke the placed utilization check (55.0%), and the packed fence without it displaced the lane adders (-0.753 ns at placement) (`runs/t10_mode_selector_fence.rst`). The ECO buffers that driver instead once setup repair aims at +0.12 ns, and the neighbor reads behind the 3:1 select then limit setup (T12b: +0.137 ns at `bank_rd_q[8]`), pending the clean run.
- Estimates before detailed routing stay optimistic. On B16 the routing stage closed to -0.050 ns on global routes and the extraction read -0.227 ns; the global-route estimate of the 20 worst paths is off by +0.051 ns on average and up to 0.375 ns, by net rather than by layer (a weak driver on a heavily coupled wire, short nets that global routing lengthens), so a refit of the layer capacitances did not close the gap and was not adopted. The first ECO round still starts 0.30 ns from its end (`runs/b16_estimates.rst`). Buffering weak drivers in the routing stage was not tried.
- The core grid has no Metal5 straps over the standard cells (the requirements put the grid on Metal5 and TopMetal1). In this kit Metal5 runs parallel to the Metal1 rails, and a trial grid with core straps on Metal5 left rails unconnected (`PDN-0179`), as the specification explains. Metal5 carries straps over every SRAM, and the drop is 0.083% against 2.5%.
- Layer density was not checked: sign-off judges the kit's density rules only after fill, and the block has no metal or active fill, which the chip's fill provides (R15 and its release run print "density was not checked"). The release run's DRC also left out the kit's extra rules (590 rules run, against 862 in R15's own sign-off, both clean).
- The routing stage routes a third time when its second antenna check still finds a net over the ratio, as in R14 and R15 (one net, about 12 minutes; `runs/r15_closure.rst`).

## Release

Release 1.1 is tagged `v1.1`. Its flow, RTL, constraints and sign-off
configuration are those of ef8d775, the commit that R15 checked out, and the
later commits up to the tag add only run records, recorded figures, the
picture, the pin and macro tables and documents. A clean checkout of the tag
and `make signoff` give R15's layout: every database of R15 equalled R14's or
trial T9's bit for bit (`runs/r15_closure.rst`).

`signoff run signoff/zunyite_imd.toml --release` on R15's build folder, in
the project's tree at e002b30 with R15's recorded figures, ended SIGNOFF PASS
with 30 checks passed: the lock and the record check passed besides R15's 28.
Its DRC check did not run the kit's extra rules, which it leaves out of a
release of over 10,000 cells, and ran 590 rules clean; R15's own sign-off
ran 862 rules clean (`runs/excerpts/r15_release.txt`).

| Result | Run |
|---|---|
| Sign-off of the block: SIGNOFF PASS, 28 checks passed, nothing pending | R15 (`make signoff RECORD=--record`) |
| The flow stops when a view or netlist names the withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist: the release step leaves its views out, and synthesis, `make views` and `tests/test_withdrawn_macro.sh` check for it, the test on a bad input that names it | R15 (`make signoff`: the release step, synthesis, the netlist and the views clean of it), and `tests/test_withdrawn_macro.sh` run in R15's checkout on its build (PASS) |
| Simulation of the synthesized and the final netlists gives the RTL's pair latency (526 cycles) and reconstruction loop (18 cycles) | R15, sign-off gatesim |

Release 1.0 (tag `v1.0`) was the routed block of R13, which missed setup by
0.006 ns, hold by 0.016 ns and capacitance by 3.2 fF and was not signed off
(`runs/r13_closure.rst`).

The hand-off views, the pin and macro tables and the bank map are described
in the integration notes. `make views` builds the views, among them plain SDC
of each mode and corner written from the final database, and
`make handoff-tables` the tables, which were last written from R15.
