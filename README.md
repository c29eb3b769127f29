# Swell-Demod

Swell-Demod is a LoRa fine-timestamp demodulator chip in IHP SG13G2. A gateway
receiver forwards the preambles of captured packets over a 12-bit DDR sample
bus. The chip dechirps and transforms each symbol in one of four demodulation
lanes, refines the spectral peak to 1/256 bin, separates arrival time from
carrier offset with the up- and down-chirps, and returns one 128-bit record
per capture on an 8-bit result bus, stamped against a counter that GPS PPS
latches. The core runs at 103 MHz with ten SRAMs inside a 64-pad ring. The
design is described in `doc/spec.rst` (specification), `doc/interface.rst`
(ports, registers, contention rules), `doc/integration.rst` (integration
notes and hand-off views) and `doc/placement.rst` (pads and macros).

<img src="doc/chip.png" alt="Routed chip" width="420">

The routed chip: eight banks in two rows around the four lanes, the estimate
store and result queue at the south and north edges, and the 64-pad ring
(`doc/floorplan_chip.png` shows the floorplan alone, `doc/lane.png` the lane).

The RTL was frozen at commit 2522730 with the outline (a 2026.08 um square
core in a 2787 um square die, 53% starting utilization). One change followed,
with its reason from a sign-off report: the reset synchronizers' test bypass
became a kit mux cell (83436d0, crossings of chip run 15).

## Release 1.1

Release 1.1 rests on chip run 37: `make signoff` in a clean clone of this
repository at commit c584ef2, started with an empty build folder, which
built both levels to GDS, ran each level's whole sign-off and then the
project's own checks. The chip's record row was written by a second whole
sign-off of the same build with `--record`, which passed, and a third at
commit 95c09fb, with the record and the locked limits compared, gave
SIGNOFF PASS chip (31 checks). `make handoff` on the same build wrote and
checked every hand-off view (`runs/chip_22_closure.rst`, sections 4 and 5,
say how the runs were assembled).

| Level | Verdict | Figures of the run |
|---|---|---|
| lane | **SIGNOFF PASS** (27 checks) | setup +2.084 ns, hold +0.087 ns, 7,086 cells, 7.9 mW, drop 0.019% |
| chip | **SIGNOFF PASS** (31 checks, at 95c09fb with the record compared); the release run's own verdict was SIGNOFF OPEN on the record row alone, before the row was written | setup met, hold +0.005 ns at fast, 0 DRC markers, LVS clean, 95.8 mW, drop 0.525% |

Every own check passes on the release run's parasitics but one: the clock
tree reads 3.786 ns of insertion and 1.265 ns of skew at slow against 3.5 ns
and 0.6 ns, and res_ram's clock leads its registers by up to 0.961 ns, where
the specification allows 0.5 ns. Ten attempts are recorded
(`runs/chip_17_closure.rst`, `runs/chip_22_closure.rst`,
`runs/chip_38_skew.rst`). The last, a stage that balances the routed tree on
its own extraction (`make chip-skew`, run 41), brings the check to
3.200 ns of insertion and 0.492 ns of skew at slow on the flow's extraction,
and 3.341 ns and 0.585 ns on sign-off's in a timing-only trial, with every
SRAM in its window. Its last route left three router shorts and one antenna
violation, and no whole sign-off has judged its layout, so `make signoff`
still finishes the chip from the trim stage. The item stands in `signoff/pending` with its
figure and cause, and `make signoff` ends with a non-zero exit on that
check. The chip is therefore not signed off against the specification's
clock-tree targets, although the sign-off command passes it. The two-cycle paths to the status pins are now backed by the
status-pin check, which proves on the final netlist that each pin follows
exactly one register (`doc/verification.rst`, section 2.3).

## Targets and results

Each figure names the run that gave it; runs are listed in `runs/runs.rst`.
Chip run 37 is the release run of the section above, at commit c584ef2;
its lane figures come from the lane's sign-off in the same run.

| Target | Limit | Lane | Chip | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS; OPEN on the record row in the release run, before the row was written | run 37 (c584ef2); chip confirmed at 95c09fb |
| Core clock setup and recovery, slow | >= 0 ns | +2.084 ns | met (+0.634 ns recovery, latches borrow to 0) | run 37 (c584ef2) |
| Hold slack, slow and fast (function and shift) | >= 0 ns | +0.363 / +0.087 ns | +0.163 / +0.005 ns | run 37 (c584ef2) |
| Result clock setup, slow (`res_clk`) | >= 0 ns | | +1.141 ns (flat timing) | run 37 (c584ef2) |
| Flat timing across the lanes, both modes, slow and fast | >= 0 ns | | passes, least hold +0.005 ns at fast | run 37 (c584ef2) |
| Clock insertion delay from the pad, slow | <= 3.5 ns | 0.791 ns inside the lane | **3.786 ns** latest, 2.833 ns mean (own check); 3.200 ns after the balance stage on the flow's extraction, 3.341 ns on sign-off's in a timing-only trial, not signed off | run 37 (c584ef2); run 41 (e4ed0b6) |
| Clock skew, flops and SRAM pins, slow | <= 0.6 ns | 0.058 ns | **1.265 ns** (0.723 ns at fast; own check); 0.492 ns (0.460 ns at fast) after the balance stage, 0.585 ns (0.405 ns) on sign-off's, as above | run 37 (c584ef2); run 41 (e4ed0b6) |
| SRAM clock lag window | -0.5 to +0.5 ns | | **7 of 10 within**; res_ram leads by up to 0.961 ns | run 37 (c584ef2) |
| Per-bank request and return slack | > 0 ns | | every entry, least +0.069 ns (`doc/integration.rst`, section 7) | run 37 (c584ef2) |
| Loads, slews and fanout | within the limits | 0 over | 0 over, every mode and corner | run 37 (c584ef2) |
| Static IR drop | 2.5% chip + 0.5% lane | 0.019% | 0.525% (0.544% with the lane) | run 37 (c584ef2) |
| DC current density | within the LEF | 0.051 of the limit | 0.349 of the limit | run 37 (c584ef2) |
| DRC, LVS, antennas | 0 markers | 0, clean | 0, clean, 0 | run 37 (c584ef2) |
| Metal coverage per 800 um window | >= 25% | | 25.2% least (Metal2) | run 37 (c584ef2) |
| Scan chains | 4, shift in their lengths | 1 of 1,058 | 1933, 1933, 1934, 1933 flops | run 37 (c584ef2) |
| Shift-mode clocking (R6) | every flop on core_clk | | 0 of 7,743 flops and latches otherwise | run 37 (c584ef2) |
| Unknowns after reset | none | | 7 control outputs known | run 37 (c584ef2) |
| Status pins and chain ends, one register each | 7 of 7 | | 7 of 7 (status-pin check) | run 37 (c584ef2) netlist |
| SF9 throttle (`bench_sf9_throttle_cycles`) | 0 | | 0 | run 37 (c584ef2) |
| Bank read latency | 6 cycles, every bank | | asserted in every bench run | run 37 (c584ef2) bench |
| Power (bench workload, typical) | | 7.9 mW | 95.8 mW | run 37 (c584ef2) |
| Starting utilization | 53% | 64.3% final | 52.85% (core 2026.08 um square, die 2787 um); 66.7% final | run 37 (c584ef2) |
| Cells (synthesis) | planned 41,400 (estimate 33,000, corrected at the first synthesis) | 7,086 each | 12,869 without lanes, 41,213 in all | run 37 (c584ef2) |

## Closed and open

Closed: the full-size RTL (four lanes, ten SRAMs, 64 pads), the bit-exact
reference model, both testbenches with coverage above 98% and mutants within
their bars at both levels (the two lane survivors that no test can show are
proved in `tb/formal`), the lane's whole sign-off, the SF9 throughput goal,
and at the chip: the whole sign-off (setup, hold and recovery in both modes
at every corner, loads and slews, DRC and LVS with the lanes' fill,
equivalence with the chains stitched, reset crossings, gate simulation,
drop, power and the record row), flat timing across the lanes, current
density, the drop split, shift-mode clocking, scan shift, unknowns after
reset, the status pins, the per-bank table and the floorplan rules in CI.

Open: the clock tree (insertion, skew and the SRAM lag window), in
`signoff/pending` with its figure and cause. The balance stage that meets it
on the flow's extraction (run 41) awaits a clean last route and a whole
sign-off of its layout. The hand-off views of the release (`make handoff`)
are described in `doc/integration.rst`, section 6. The tools are listed with
their versions, and which step each runs, in `tools/README.rst`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, plan review, integration notes, placement record, verification status, layout pictures |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | chip and lane testbenches, own-check benches, lane proofs (`tb/formal`) |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | generated cases (`tests/cases/`) and check inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, hand-off scripts, shared scan scripts |
| `scripts/` | floorplan derivation, fill, placement record and the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the four tools that `tools/README.rst` names for synthesis, layout, simulation
and equivalence, plus OpenROAD, KLayout, Verilator, SymbiYosys and Python 3.11
with numpy. The PDK is IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`.

## Commands

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the lane mutant proofs, the lane flow through placement with
equivalence, the early sign-off at both levels, and the floorplan checks of
the placed lane and the placed chip with their failing cases.

```
make signoff
make handoff
```

`make signoff` rebuilds both levels to GDS from the sources, runs each
level's whole sign-off and then the project's own checks (scan shift on the
final netlists, unknowns after reset, the status pins, utilization, flat
timing across the lanes in both modes, clock tree, per-bank slack, current
density, drop split, shift-mode clocking and the lane proofs).
`make chip-skew` runs the clock balance stage on the routed chip
(`runs/chip_38_skew.rst`), which the chain does not yet take. `make handoff` then writes the
hand-off views into build/handoff (`doc/integration.rst`, section 6).
