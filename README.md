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
core in a 2787 um square die, 53% starting utilization). Two changes
followed, each with its reason. The reset synchronizers' test bypass became
a kit mux cell (83436d0, crossings of chip run 15). Three repairs after
release 1.2 (68ae335) hold `smp_credit` low after a soft-reset write until
the reset ends, so that a grant issued before the write cannot end the
host's wait, count no `pps` level that is already high when `rst_n` is
released, and keep `busy` low while the lanes reset. The repairs enter
release 1.2's balanced layout by ECO (specification, section 14.3), since a
new layout of the repaired RTL did not route (chip run 47).

## Release 1.4

Release 1.4 rests on chip run 52 (`runs/chip_50_ring.rst`, section 4), at
commit 053f92f. In a clean clone with an empty build folder and HOME set to
an empty folder, one plain `make signoff` built both levels to GDS, ran each
level's whole sign-off and then every own check, and exited 0. The chip's
layout was built from the RTL of release 1.2 through the clock balance
stage, the patch stage added the repairs (which gave release 1.3's patched
DEF again), and the ring stage then set the core ring's TopMetal2 sides
5 um apart.

| Level | Verdict | Figures of the run |
|---|---|---|
| lane | **SIGNOFF PASS** (28 checks); again with the release bars | setup +2.084 ns, hold +0.087 ns, 7,086 cells, 7.9 mW |
| chip | **SIGNOFF PASS** (31 checks); again with the release bars | setup met, hold +0.049 ns at fast, 0 DRC markers (the own deck's TM2.bR included), LVS clean, 96.5 mW, drop 0.518% |

Every own check passes, the clock tree included: 3.274 ns of insertion
and 0.520 ns of skew at slow against 3.5 ns and 0.6 ns, 1.520 ns and
0.303 ns at fast, and every SRAM clock within its lag window of -0.5 to
+0.5 ns (from -0.230 to +0.260 ns). That leaves 0.226 ns of insertion,
0.080 ns of skew and 0.240 ns of lag in hand, against the 0.15, 0.05 and
0.05 ns that specification section 14.2 aims at.

On the same build `signoff run --release` passed at the lane (28 checks)
and at the chip (31 checks, lock and record among them), each in a run of
its own, `make handoff` wrote and checked every hand-off view, the strict
antenna check (`make check-antenna-strict`) found 0 markers in the chip's
GDS, and `make check-recommended` found 0. The chip's record rows are those
that run 49 wrote (commit 0765069): every recorded figure of run 52 equals
them to the digits stored, so they were not written again.

The whole `make signoff` took 2 h 5 min on 4 threads, from 15:14 to 17:19,
with nothing else on the machine: 1.3 minutes for the lane to GDS, 7 for
its sign-off, 69 for the chip to GDS (the balance stage 7, the patch stage
25 s and the ring stage 5 s), 43 for its sign-off and 3.5 for the own
checks.

### The core ring's TopMetal2 sides (kit rule TM2.bR)

The power grid stage draws the core ring's VDD and VSS loops 3 um apart.
On TopMetal2, which carries the south and north sides, both loops are
10 um wide and run side by side along the core, where the kit recommends
5 um beside lines wider than 5 um over more than 50 um (TM2.bR). The kit's
deck marks nothing there, since each wide line's own copy shields its
neighbour (specification, section 15), so sign-off runs the rule as an own
deck at both levels (`scripts/recommended.drc`; alone in `make
check-recommended`, its bad case in `make ci`). The ring stage
(`flow/chip/ring.tcl`) moves the outer loop's TopMetal2 sides 2 um outward
on the patched layout, with their vias and pin shapes, and lengthens the
TopMetal1 shapes that end at them; nothing below TopMetal1 moves. The
deck found 4 markers at two places, (1393.20, 360.50) and
(1393.20, 2421.58) um, on release 1.3's final GDS, and 0 on release 1.4's.
Drawing the ring apart in the power grid stage instead (chip run 50) gave
another layout, which failed sign-off's electrical check.

### Earlier releases

Release 1.3 (chip run 49, commit e3d35a7, `runs/chip_47_patch.rst`) is
release 1.4's layout with the core ring's TopMetal2 sides 3 um apart; it
passed the sign-off command, but breaks TM2.bR at the two places above.
Release 1.2 (chip run 45, commit 65d6c36) is the same layout without the
RTL repairs, and release 1.1 (chip run 37, commit c584ef2) was signed off
by the sign-off command but failed the own clock-tree check at 3.786 ns and
1.265 ns.

## Targets and results

Each figure names the run that gave it; runs are listed in `runs/runs.rst`.
Chip run 52 is the release run of the section above, at commit 053f92f; its
lane figures come from the lane's sign-off on the same build, which equal
release 1.1's (run 37), since the lane did not change.

| Target | Limit | Lane | Chip | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, with the release bars | PASS, with the release bars | run 52 (053f92f) |
| Core clock setup and recovery, slow | >= 0 ns | +2.084 ns | met (+0.807 ns recovery, latches borrow to 0) | run 52 (053f92f) |
| Hold slack, slow and fast (function and shift) | >= 0 ns | +0.363 / +0.087 ns | +0.264 / +0.049 ns | run 52 (053f92f) |
| Result clock setup, slow (`res_clk`) | >= 0 ns | | +1.140 ns (flat timing) | run 52 (053f92f) |
| Flat timing across the lanes, both modes, slow and fast | >= 0 ns | | passes, least hold +0.049 ns at fast | run 52 (053f92f) |
| Clock insertion delay from the pad, slow | <= 3.5 ns | 0.791 ns inside the lane | 3.274 ns latest, 3.094 ns mean (own check; 1.520 ns at fast) | run 52 (053f92f) |
| Clock skew, flops and SRAM pins, slow | <= 0.6 ns | 0.058 ns | 0.520 ns (0.303 ns at fast; own check) | run 52 (053f92f) |
| SRAM clock lag window | -0.5 to +0.5 ns | | 10 of 10 within, -0.230 to +0.260 ns | run 52 (053f92f) |
| Per-bank request and return slack | > 0 ns | | every entry, least +0.137 ns (`doc/integration.rst`, section 7) | run 52 (053f92f) |
| Loads, slews and fanout | within the limits | 0 over | 0 over, every mode and corner | run 52 (053f92f) |
| Static IR drop | 2.5% chip + 0.5% lane | 0.019% | 0.518% (0.537% with the lane) | run 52 (053f92f) |
| DC current density | within the LEF | 0.051 of the limit | 0.352 of the limit | run 52 (053f92f) |
| DRC, LVS, antennas | 0 markers | 0, clean | 0, clean, 0 | run 52 (053f92f) |
| Metal coverage per 800 um window | >= 25% | | 25.4% least (Metal2) | run 52 (053f92f) |
| Scan chains | 4, shift in their lengths | 1 of 1,058 | 1933, 1936, 1935, 1936 flops | run 52 (053f92f) |
| Shift-mode clocking (R6) | every flop on core_clk | | 0 of 7,750 flops and latches otherwise | run 52 (053f92f) |
| Unknowns after reset | none | | 7 control outputs known | run 52 (053f92f) |
| Status pins and chain ends, one register each | 7 of 7 | | 7 of 7 (status-pin check) | run 52 (053f92f) netlist |
| SF9 throttle (`bench_sf9_throttle_cycles`) | 0 | | 0 | run 52 (053f92f) |
| Bank read latency | 6 cycles, every bank | | asserted in every bench run | run 52 (053f92f) bench |
| Power (bench workload, typical) | | 7.9 mW | 96.5 mW | run 52 (053f92f) |
| Starting utilization | 53% | 64.3% final | 52.86% (core 2026.08 um square, die 2787 um); 67.2% final | run 52 (053f92f) |
| Cells (synthesis) | planned 41,400 (estimate 33,000, corrected at the first synthesis) | 7,086 each | 12,880 without lanes, 41,224 in all | run 52 (053f92f) |

## Closed and open

Closed: the full-size RTL (four lanes, ten SRAMs, 64 pads) with the repairs
after release 1.2, the bit-exact reference model, both testbenches with
coverage above 98% and mutants within their bars at both levels (the two
lane survivors that no test can show are proved in `tb/formal`), the lane's
whole sign-off, the SF9 throughput goal, and at the chip: the whole
sign-off (setup, hold and recovery in both modes at every corner, loads and
slews, DRC with the own deck's TM2.bR and LVS with the lanes' fill, equivalence of the patched layout
with the synthesis of the repaired RTL, with the chains stitched, reset
crossings, gate simulation, drop, power and the record row), the clock tree
(insertion, skew and the SRAM lag window, on the routed tree balanced on
its own extraction), flat timing across the lanes, current density, the
drop split, shift-mode clocking, scan shift, unknowns after reset, the
status pins, the per-bank table and the floorplan rules in CI.

Open: nothing of the specification's targets. The weaknesses of the
benches are listed in `doc/verification.rst`, section 4.4, and what was not
checked at all in `doc/integration.rst`, section 8. The hand-off views of
the release (`make handoff`) are described in `doc/integration.rst`,
section 6. The tools are listed with their versions, and which step each
runs, in `tools/README.rst`.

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
the placed lane and the placed chip with their failing cases, and the strict
antenna check's bad case.

```
make signoff
make handoff
```

`make signoff` rebuilds both levels to GDS from the sources, runs each
level's whole sign-off and then the project's own checks (scan shift on the
final netlists, unknowns after reset, the status pins, utilization, flat
timing across the lanes in both modes, clock tree, per-bank slack, current
density, drop split, shift-mode clocking and the lane proofs).
The chip's layout runs through the clock balance stage (`make chip-skew`
runs it alone; specification, section 14.2), the patch stage, which adds
the RTL repairs after release 1.2 by ECO (section 14.3), and the ring stage,
which sets the core ring's TopMetal2 sides apart (section 15). `make
handoff` then writes the hand-off views into build/handoff
(`doc/integration.rst`, section 6). HOME must name a folder, which may be
empty: the
LVS extractor that the sign-off command runs crashes without it (chip run
43), and CI, which runs with HOME unset, runs no LVS.

```
make check-antenna-strict
```

runs the chip's GDS through a copy of the kit's antenna deck, derived in the
build folder, in which only a diode on the net itself protects a gate (about
half an hour, not part of `make signoff`); its bad case is a gate on a Metal1
plate that a driver joins through Metal2 only, which the kit's deck passes.
That bad case is built from the kit's cell GDS and also runs alone in
`make ci` and in the own checks of `make signoff` (about 5 s).

```
make check-recommended
```

runs the kit's recommended rule on wide TopMetal2 lines (TM2.bR,
`scripts/recommended.drc`) alone on the chip's GDS, in under a minute;
sign-off runs the same deck among its own at each level. Its bad case, a
pair of 10 um lines 3 um apart beside three pairs that keep the rule, runs
in `make ci` and in the own checks.

```
make integration-figures
```

reads the last whole sign-off run of both levels and prints the figures
of the integration notes that no check gives: the insertion and skew of
`smp_clk` and `res_clk_div`, the clock spread at the status registers and
the bus ports' worst slack, at slow and fast (`doc/integration.rst`,
sections 2, 5.4 and 5.5).
