# Zunyite-IMD

Zunyite-IMD is the intra 4x4 mode-decision and reconstruction block of a
multichannel H.264 encoder. For every 4x4 luma block it builds the nine intra
predictions, picks the cheapest by SAD plus mode bits, quantizes the residual,
and reconstructs the block so that the next block predicts from it. Blocks of
two independent macroblocks alternate in fixed slots, so each block's
neighbors are ready in time. The block is closed as one flat hardened macro,
`zunyite_imd`, in IHP SG13G2 at 133 MHz, with nine SRAM macros on the SRAM
release that withdraws the 512x64 macro.

![Placed layout](runs/layout.png)

**Status: not signed off.** The full design is placed (R03) and has clock
trees (R04). Routing stopped after global routing, and extraction and the
whole sign-off run have not been done yet. The RTL is not frozen. Open items
are listed in `signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.5 ns at slow, 1.08 V, 125 C, with 5% OCV and 250 ps uncertainty | -0.203 ns WNS, -1.342 ns TNS after placement, ideal clocks | R03, `runs/r03_pixel_port_decision.rst` |
| Neighbor read, bank to read register | met at slow corner | +0.134 ns worst of 384 paths, ideal clocks | R03 |
| Core clock after the clock tree | as above | -0.635 ns WNS, -19.0 ns TNS; hold +0.039 ns; placement parasitics | R04, `runs/r04_clock_tree.rst` |
| Throughput | 128 cycles per macroblock with nine lanes, 192 with five | 192 (five lanes) | sign-off bench, `+test=workload` |
| Pair latency | 410 cycles with nine lanes, 538 with five | 526 | sign-off bench, `+test=workload` |
| Reconstruction loop | 16 cycles with nine lanes, 24 with five | 18 | sign-off bench, `+test=workload` |
| Size | about 32,000 instances planned | 45,734 cells without buffers and ties (five lanes) | R01, `runs/r01_first_synthesis.rst` |
| Utilization | 53% at RTL freeze | 51.6% after placement (outline derived from synthesis, not frozen) | R03 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants |
| Setup and hold at slow and fast, both modes, extracted | no violation | not run | |
| Static IR drop | 2.5% per rail | not run | |
| DRC and LVS | clean | not run | |

The three cycle goals of the locked limits are the nine-lane figures. The
first synthesis chose five lanes (design review DR-7), so they stand in
`signoff/pending` with the five-lane figures that are met. Timing figures
rest on the kit's SRAM Liberty views and placement parasitics, so they are
estimates until the routed block is extracted.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `zunyite_imd` |
| `tb/` | Self-checking testbench `zunyite_imd_tb` |
| `model/` | Reference model and the generator of the bench vectors |
| `tests/cases/` | Generated bench vectors and the bad inputs for the project's own checks |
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
make test        # what CI runs: model, sign-off function checks, flow through placement, early sign-off
make place       # synthesis, floorplan, power grid, scan chains, placement
make scan-shift  # shift all eight chains of the placed database
make flow-tests  # the flow's own checks, each on its bad inputs
make signoff     # every stage to GDS, then the whole sign-off and the project's own checks
```

Build products go to `build/`. Make a link from `build` to a folder on a
large disk before the first run if you like. Each stage saves a database and
is redone only when the content of its inputs changes.

## Open items

- After the clock tree, 43 of 49 failing endpoints start at `pix_in_valid`: the port budgets count from a mean clock arrival of 2.83 ns, and the paths into `u_ingest` and `u_nbr_store.bank_enable_q` lose about 0.28 ns to the derates on both latencies (R04).
- Global routing left 15 overflows at the bank column's channel mouths, and antenna repair stopped on six diodes that could not be legalized. Detailed routing, fill, GDS and the ECO stage have scripts but have not run.
- Liberty slew limits are missed at bank `A_DIN` pins and at three clock-gate enables in `u_nbr_store`.
- The whole sign-off (`make signoff`) has not run; no timing is extracted, no hold is checked at the fast corner.
- The worst placed path runs from `pix_in_valid` through the early start of the first neighbor reads into `u_nbr_store.bank_enable_q` (-0.203 ns with ideal clocks).
- The three locked cycle goals are nine-lane figures and stay pending with five lanes (DR-7).
- RTL freeze is not declared; the outline is derived from each synthesis until then.
