# Swell-Demod

Swell-Demod is a LoRa fine-timestamp demodulator chip in IHP SG13G2. A gateway
receiver forwards the preambles of captured packets over a 12-bit DDR sample
bus. The chip dechirps and transforms each symbol in one of four demodulation
lanes, refines the spectral peak to 1/256 bin, separates arrival time from
carrier offset with the up- and down-chirps, and returns one 128-bit record
per capture on an 8-bit result bus, stamped against a counter that GPS PPS
latches. The core runs at 103 MHz with ten SRAMs inside a 64-pad ring. The
design is described in `doc/spec.rst` (specification), `doc/interface.rst`
(ports, registers, contention rules) and `doc/integration.rst`.

<img src="doc/chip.png" alt="Routed chip" width="420">

The routed chip: eight banks in two rows around the four lanes, the estimate
store and result queue at the south and north edges, and the 64-pad ring
(`doc/floorplan_chip.png` shows the floorplan alone, `doc/lane.png` the lane).

The RTL is frozen at commit 2522730, which fixes the outline at a
2026.08 um square core in a 2787 um square die (53% starting utilization).
Later RTL changes need a reason from a report, a review or a failing test.

The chip is **not signed off**. The lane level passes the whole sign-off; the
chip level is open, as the table and `signoff/pending` say.

## Targets and results

Each figure names the run that gave it; runs are listed in `runs/runs.rst`.

| Target | Limit | Lane | Chip | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | FAIL, every failing item in `signoff/pending` | lane run 12; chip run 15 |
| Core clock setup slack, slow | >= 0 ns | +2.085 ns | -0.092 ns (bank7 return path) | lane run 12; chip run 15 |
| Hold slack, slow and fast (func) | >= 0 ns | +0.363 / +0.087 ns | -0.014 / -0.021 ns | as above |
| Recovery slack, slow | >= 0 ns | | -0.117 ns (datapath reset) | chip run 15 |
| Result clock setup, slow (`res_clk`) | >= 0 ns | | +1.48 ns | chip run 15 |
| Clock insertion delay from the pad | <= 3.5 ns | 0.791 ns inside the lane | 2.95 ns mean arrival (sign-off); 3.26 ns flow | chip run 15 |
| Clock skew, flops and SRAM pins | <= 0.6 ns | 0.058 ns | 0.59 ns, flow reading | chip run 15 |
| Static IR drop | 2.5% chip + 0.5% lane | 0.019% | 0.41% | lane run 12; chip run 15 |
| DRC, LVS | 0 markers | 0, clean | 36 fill-coverage markers; LVS waits for the lane's rerun | chip run 15 |
| SF9 throttle (`bench_sf9_throttle_cycles`) | 0 | | 0 | chip bench at commit 2522730 |
| Bank read latency | 6 cycles, every bank | | asserted in every bench run | chip bench |
| Starting utilization | 53% | 64.3% final | 52.85% (core 2026.08 um square, die 2787 um) | `make check-utilization` at commit 66e95c0 |
| Cells (synthesis) | planned 41,400 (estimate 33,000, corrected at the first synthesis) | 7,086 each | 13,010 without lanes, 41,354 in all | `runs/first_synthesis_cells.rst` |

Chip runs 13 to 15 are recorded in `runs/chip_13_signoff.rst` and
`runs/chip_14_signoff.rst`.

## Closed and open

Closed: the full-size RTL (four lanes, ten SRAMs, 64 pads), the bit-exact
reference model, both testbenches with coverage above 98% and mutants within
their bars at both levels, the lane's whole sign-off, the SF9 throughput
goal, the chip floorplan, placement, clock tree, routing (0 router markers)
and its GDS with seal ring and fill.

Open: the chip's whole sign-off (run 15 fails on 0.1 ns of setup, recovery
and hold, one clock slew, one lane output net, fill coverage, the rst_n test
bypass crossing, the lanes' stitched scan inputs in equivalence, and the lane
GDS that still needs its own rerun), the chip's own checks on run 15's
parasitics. Each stands in
`signoff/pending` with its figure.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, plan review, integration notes, verification status, layout pictures |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | chip and lane testbenches, own-check benches |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | generated cases (`tests/cases/`) and check inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, shared scan scripts |
| `scripts/` | floorplan derivation and the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the four tools that `tools/README.rst` names for synthesis, layout, simulation
and equivalence, plus OpenROAD, KLayout, Verilator and Python 3.11 with numpy.
The PDK is IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`.

## Commands

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the lane flow through placement with equivalence, the early
sign-off at both levels, and the floorplan check with its failing case.
`make signoff-lane` and `make signoff-chip` rebuild a level to GDS and run the
whole sign-off; `make check-own-tests` and `make timing-checks` run the
project's own checks.
