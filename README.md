# Zunyite-IMD

Zunyite-IMD is the intra 4x4 mode-decision and reconstruction block of a
multichannel H.264 encoder. For every 4x4 luma block it builds the nine intra
predictions, picks the cheapest by SAD plus mode bits, quantizes the residual,
and reconstructs the block so that the next block predicts from it. Blocks of
two independent macroblocks alternate in fixed slots, so each block's
neighbors are ready in time. The block is closed as one flat hardened macro,
`zunyite_imd`, in IHP SG13G2 at 133 MHz, with nine SRAM macros on the SRAM
release that withdraws the 512x64 macro.

![Routed layout](runs/layout.png)

**Status: not signed off.** The RTL is frozen at 099fd4a (five lanes).
Run R08 is `make signoff` from a clean checkout of 75cf63e, in one go: it
rebuilt every stage to GDS and the hand-off views, then ran the whole sign-off
and the project's own checks in 123.5 minutes. Sign-off's verdict was SIGNOFF
FAIL: 23 checks passed, the clock check failed on the pixel-port registers'
clock skew, and antenna, slack, electrical and the goals were open. Function,
equivalence, crossings, structure, placement, routing, grid, macros, power,
static IR drop, DRC and LVS pass, and the bench passes on the final netlist
with both fixed latencies. The scan shift simulation and the four-state run
pass, and the floorplan check of the routed design fails on the select cells.
Every miss is listed with its figure in `signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 7.5 ns at slow, 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | -1.841 ns WNS, -19.39 ns TNS, 79 of 10,449 endpoints, from `u_ingest.closing_q` to the bank address and write-enable pins | R08, sign-off |
| Hold | met at fast, 50 ps uncertainty | -0.118 ns at fast, 3 endpoints at the bank write-data pins | R08, sign-off |
| `axi_clk` | 15 ns, synchronous to `clk`, 0.10 ns port skew added to the uncertainty between the clocks | met | R08, sign-off |
| Scan shift mode | 25 MHz | setup met (+23.7 ns), hold -0.118 ns as above | R08, sign-off |
| West pixel stream | input 3.0 ns, ready output 3.0 ns | +1.853 ns worst (`pix_in_ready`) in R06; +1.752 ns at `pix_in_ready` in R08 | R06 and R08, sign-off |
| East coefficient stream | output 3.0 ns | +3.286 ns | R06, sign-off |
| East reconstructed-pixel stream | output 3.8 ns | +2.419 ns | R06, sign-off |
| AXI4-Lite | input and output 7.5 ns | +1.279 ns | R06, sign-off |
| Static IR drop | 2.5% per rail | 0.089% (1.07 mV) at 20.1 mW of workload power | R08, sign-off |
| DRC and LVS | clean | clean, SRAMs as the kit's black boxes, density not checked | R08, sign-off |
| Throughput | 128 cycles per macroblock with nine lanes, 192 with five | 192 (five lanes) | sign-off bench, `+test=workload` |
| Pair latency | 410 cycles with nine lanes, 538 with five | 526, on RTL and on both netlists | sign-off bench and gatesim |
| Reconstruction loop | 16 cycles with nine lanes, 24 with five | 18, on RTL and on both netlists | sign-off bench and gatesim |
| Size | about 32,000 instances planned | 47,163 cells, 44,740 without buffers and ties (five lanes) | synthesis of 099fd4a |
| Utilization | 53% at RTL freeze | 52.8% routed, core 2,464.32 x 1,232.28 um | R08, `make check-routed` |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off mutants |
| Scan chains | every flop in one of eight chains, shift at 40 ns | 8 chains pass, 4,829 flops | R08, `tests/run_scan_shift.sh` |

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

The figures below are from R08.

- Setup at the slow corner: the bank address and write-enable pins miss by up to 1.84 ns. Their nets run from the channel mouths along the channels, and the routed wires carry about three times the estimated capacitance, so the pins see up to 1.2 ns of slew.
- Slew at the bank write-data pins (up to 2.2 ns against 0.6 ns), 214 fF at the context memory's outputs (limit 64 fF), gated clock trees whose first buffer drives 32 sinks (limit 8), and 195 ports without a buffer.
- Clock slew at 12 register clock pins in `u_nbr_store` (336 ps against 150 ps at typical), on a leaf net that runs 650 um, and the pixel-port registers clocked 0.514 ns after the mean (window 0.5 ns).
- 60 nets over the antenna ratio after the ECO, and 3 hold misses of up to 0.118 ns at the bank write-data pins.
- The floorplan check finds 59 of 699 cells of the 2:1 select paths outside their channels on the routed database.
- The three locked cycle goals are nine-lane figures and stay pending with five lanes (DR-7).

The flow after R08 (33e50d8 on) drives each channel's macro inputs and the context memory's outputs from buffers in the channels, buffers every port, splits clock nets to a fanout of eight, hangs the pixel port's leaf clock buffers at the mean arrival and adds diodes after detailed routing. It has not yet been through sign-off.
