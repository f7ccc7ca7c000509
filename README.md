# Zunyite-IMD

Zunyite-IMD is the intra 4x4 mode-decision and reconstruction block of a
multichannel H.264 encoder. For every 4x4 luma block it builds the nine intra
predictions, picks the cheapest by SAD plus mode bits, quantizes the residual,
and reconstructs the block so that the next block predicts from it. Blocks of
two independent macroblocks alternate in fixed slots, so each block's
neighbors are ready in time. The block is closed as one flat hardened macro,
`zunyite_imd`, in IHP SG13G2 at 133 MHz, with nine SRAM macros on the SRAM
release that withdraws the 512x64 macro.

![Routed layout of run R10 without fill cells, standard cells colored by unit and the nine SRAM macros outlined](runs/layout.png)

**Status: not signed off.** The RTL is frozen at 099fd4a (five lanes).
Run R08 is `make signoff` from a clean checkout of 75cf63e, in one go: it
rebuilt every stage to GDS and the hand-off views, then ran the whole sign-off
and the project's own checks in 123.5 minutes, and ended SIGNOFF FAIL with 23
checks passed.

The flow was then changed where R08's misses pointed (R09, R10). Run R10 took
the flow of 896d2f5 through every stage to GDS and the whole sign-off, from a
copy of the working tree rather than a clean checkout. Its verdict was
SIGNOFF FAIL with 23 checks passed. Clock slew and port skew, hold, antenna,
fanout and port buffers now meet their limits, and DRC, LVS, function,
equivalence, crossings, structure, placement, routing, grid, macros, power and
static IR drop pass as before. The clock, antenna and slack checks failed in
part because R08's pending rows for them had nothing left to cover, and the
record check because the recorded setup figure was still R08's. Those rows are
removed, and a rerun of the failed checks on the same layout with the figures
recorded again passed clocks and antenna and read OPEN for the rest. Setup misses by 0.898 ns at 35
endpoints, and 21 SRAM write-data pins of the context and mode memories see
more slew than their limit. The scan shift simulation and the floorplan check
of the routed design pass. Every miss is listed with its figure in
`signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 7.5 ns at slow, 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | -0.898 ns WNS, -10.15 ns TNS, 35 of 10,449 endpoints: bank read registers behind the 2:1 select control, lane, quantizer and prediction registers | R10, sign-off |
| Hold | met at fast, 50 ps uncertainty | met at every corner in both modes | R10, sign-off |
| `axi_clk` | 15 ns, synchronous to `clk`, 0.10 ns port skew added to the uncertainty between the clocks | met | R10, sign-off |
| Scan shift mode | 25 MHz | setup and hold met | R10, sign-off |
| West pixel stream | input 3.0 ns, ready output 3.0 ns | +1.853 ns worst (`pix_in_ready`) in R06; every output port meets in R10, worst +1.942 ns | R06 and R10, sign-off |
| East coefficient stream | output 3.0 ns | +3.286 ns | R06, sign-off |
| East reconstructed-pixel stream | output 3.8 ns | +2.419 ns | R06, sign-off |
| AXI4-Lite | input and output 7.5 ns | +1.279 ns | R06, sign-off |
| Static IR drop | 2.5% per rail | 0.082% (0.98 mV) at 20.1 mW of workload power | R10, sign-off |
| DRC and LVS | clean | clean, SRAMs as the kit's black boxes, density not checked | R10, sign-off |
| Throughput | 128 cycles per macroblock with nine lanes, 192 with five | 192 (five lanes) | sign-off bench, `+test=workload` |
| Pair latency | 410 cycles with nine lanes, 538 with five | 526, on RTL and on both netlists | sign-off bench and gatesim |
| Reconstruction loop | 16 cycles with nine lanes, 24 with five | 18, on RTL and on both netlists | sign-off bench and gatesim |
| Size | about 32,000 instances planned | 47,163 cells, 44,740 without buffers and ties (five lanes) | synthesis of 099fd4a |
| Utilization | 53% at RTL freeze | 53.1% routed, core 2,464.32 x 1,232.28 um | R10, `make check-routed` |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off mutants |
| Scan chains | every flop in one of eight chains, shift at 40 ns | 8 chains pass, 4,829 flops | R10, `tests/run_scan_shift.sh` |

The three cycle goals of the locked limits are the nine-lane figures. The
first synthesis chose five lanes (design review DR-7), so they stand in
`signoff/pending` with the five-lane figures, which are met. SRAM timing
comes from the kit's slow, typical and fast Liberty views of the macros.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `zunyite_imd` |
| `tb/` | Self-checking testbench `zunyite_imd_tb` and unit tests |
| `model/` | Reference model and the generator of the bench vectors |
| `tests/` | The project's own checks, generated bench vectors and bad inputs in `tests/cases/` |
| `flow/` | Tcl flow: `lib/` procedures, `zunyite_imd/` block settings, `stages/` stage scripts, constraints |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, integration notes, design review, verification |
| `runs/` | Table of runs, run records, layout picture and report excerpts |

## Tools

The project needs the IHP SG13G2 kit (`PDK_ROOT`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3,
and `signoff`, the sign-off command, which judges every result. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Use

```
make test        # what CI runs: model, sign-off function checks, flow through placement, early sign-off, four-state run
make place       # synthesis, floorplan, power grid, scan chains, placement
make route       # clock trees, global and detailed routing
make eco         # timing ECO on the routed database
make finish      # checks, netlist, DEF, LEF, SPEF and GDS
make views       # hand-off views, one timing model per corner
make signoff     # every stage, the views, the whole sign-off and the project's own checks
make flow-tests  # the flow's own checks, each on its bad inputs
```

Build products go to `build/`. Make a link from `build` to a folder on a
large disk before the first run if you like. Each stage saves a database and
is redone only when the content of its inputs changes. `THREADS` sets the
thread count of every OpenROAD stage (8 by default), so that runs repeat.

## Open items

The figures below are from R10 unless another run is named.

- Setup at the slow corner misses at 35 endpoints. The worst are 12 bank read registers (-0.898 ns): `u_nbr_store.bank_data_lower_q` drives the 2:1 selects of all three channels through a chain of sg13g2_buf_1 fanout buffers that repair sized on estimated wires, and the routed wires in the channels carry about three times the estimated capacitance. The next flow gives that select net a buffer in each channel, as the macro inputs already have. The lane cost and sum registers miss by up to 0.566 ns, and quantizer, prediction and dequantizer registers by less. In R09 the lane and quantizer clock gates clocked their registers 0.27-0.34 ns before the mean. Delay cells ahead of early gates improved the tree's estimate from -0.179 to -0.121 ns in trial R11, but R11 did not route (see below), so that step is not in the flow.
- Slew at 21 SRAM write-data pins at slow, up to 1.535 ns at the context memory and about 1.0 ns at the mode memory (limit 0.595 ns), and two repair buffers over their 300 fF limit.
- Antenna diodes beside the packed read box can find no legal site, which stopped two trial runs before R10 and the trial R11 in routing. R10 did not meet it.
- The three locked cycle goals are nine-lane figures and stay pending with five lanes (DR-7).
- R10 ran from a copy of the working tree, restarting stages by content hash. `make signoff` from a clean checkout was last run as R08, on 75cf63e.
