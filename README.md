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

**Status: not signed off.** The design is placed at full size. Clock tree,
routing and the sign-off run have not been done yet. Open items are listed in
`signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.5 ns at slow, 1.08 V, 125 C, with 5% OCV and 250 ps uncertainty | TBD | TBD |
| Throughput | 128 cycles per macroblock with nine lanes, 192 with five | 192 (five lanes) | signoff bench, `+test=workload` |
| Pair latency | 410 cycles with nine lanes, 538 with five | 526 | signoff bench, `+test=workload` |
| Reconstruction loop | 16 cycles with nine lanes, 24 with five | 18 | signoff bench, `+test=workload` |
| Size | about 32,000 instances planned | 45,734 cells without buffers and ties (five lanes) | runs/r01_first_synthesis.rst |
| Utilization | 53% | TBD | TBD |
| Static IR drop | 2.5% per rail | not run | |
| Setup and hold at slow and fast, both modes | no violation | not run | |
| DRC and LVS | clean | not run | |

Figures that rest on the SRAM Liberty views are estimates until the routed
block is extracted.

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
make test        # what CI runs
make place       # synthesis, floorplan, power grid, placement
make signoff     # every stage to GDS, then the whole sign-off
```

Build products go to `build/`. Make a link from `build` to a folder on a
large disk before the first run if you like. Each stage saves a database and
is redone only when the content of its inputs changes.
