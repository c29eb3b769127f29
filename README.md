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

## Release 1.2

Release 1.2 rests on chip run 45, at commit 65d6c36
(`runs/chip_45_release.rst`). In a clean clone of that commit, with an
empty build folder and HOME set to an empty folder, one plain
`make signoff` built both levels to GDS (the chip's layout through the
clock balance stage, specification section 14.2), ran each level's whole
sign-off and then every own check, and exited 0:

| Level | Verdict | Figures of the run |
|---|---|---|
| lane | **SIGNOFF PASS** (28 checks); again with the release bars | setup +2.084 ns, hold +0.087 ns, 7,086 cells, 7.9 mW |
| chip | **SIGNOFF PASS** (31 checks); again with the release bars | setup met, hold +0.051 ns at fast, 0 DRC markers, LVS clean, 96.4 mW, drop 0.518% |

Every own check passes, the clock tree included: 3.274 ns of insertion
and 0.520 ns of skew at slow against 3.5 ns and 0.6 ns, 1.520 ns and
0.303 ns at fast, and every SRAM clock within its lag window of -0.5 to
+0.5 ns (from -0.230 to +0.260 ns). That leaves 0.226 ns of insertion,
0.080 ns of skew and 0.240 ns of lag in hand, against the 0.15, 0.05 and
0.05 ns that specification section 14.2 aims at.

The design is signed off at both levels on run 45 (commit 65d6c36). On the
same build, `signoff run --release` passed at the lane (28 checks) and at
the chip (31 checks), each in a run of its own, and `make handoff` wrote
and checked every hand-off view. The strict antenna check
(`make check-antenna-strict`, added after the run in 12834e0, which changes
no flow file) found 0 markers in the chip's GDS.

The whole `make signoff` took 1 h 49 min on 4 threads: 1 minute for the
lane to GDS, 8 for its sign-off, 54 for the chip to GDS, 43 for its
sign-off and 3 for the own checks. The chip's final DEF has the same MD5
sum as that of run 44, the first release run of the balanced layout at
45aff28, whose sign-off runs were made by hand on its build; every figure
equals run 44's.

Run 46 (`runs/chip_46_repeat.rst`) repeated the same steps at 1ffdaf1,
which changes no flow file, from an empty build on another machine: the
same final DEF, every figure equal, SIGNOFF PASS at both levels again with
the release bars, `make handoff` and the strict antenna check passing, and
1 h 02 min for the whole `make signoff` there.

Release 1.1 (chip run 37, commit c584ef2) was signed off by the sign-off
command but failed the own clock-tree check at 3.786 ns and 1.265 ns.

## Targets and results

Each figure names the run that gave it; runs are listed in `runs/runs.rst`.
Chip run 45 is the release run of the section above, at commit 65d6c36; its
lane figures come from the lane's sign-off on the same build, which equal
release 1.1's (run 37), since the lane did not change.

| Target | Limit | Lane | Chip | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, with the release bars | PASS, with the release bars | run 45 (65d6c36) |
| Core clock setup and recovery, slow | >= 0 ns | +2.084 ns | met (+0.808 ns recovery, latches borrow to 0) | run 45 (65d6c36) |
| Hold slack, slow and fast (function and shift) | >= 0 ns | +0.363 / +0.087 ns | +0.264 / +0.051 ns | run 45 (65d6c36) |
| Result clock setup, slow (`res_clk`) | >= 0 ns | | +1.140 ns (flat timing) | run 45 (65d6c36) |
| Flat timing across the lanes, both modes, slow and fast | >= 0 ns | | passes, least hold +0.051 ns at fast | run 45 (65d6c36) |
| Clock insertion delay from the pad, slow | <= 3.5 ns | 0.791 ns inside the lane | 3.274 ns latest, 3.094 ns mean (own check; 1.520 ns at fast) | run 45 (65d6c36) |
| Clock skew, flops and SRAM pins, slow | <= 0.6 ns | 0.058 ns | 0.520 ns (0.303 ns at fast; own check) | run 45 (65d6c36) |
| SRAM clock lag window | -0.5 to +0.5 ns | | 10 of 10 within, -0.230 to +0.260 ns | run 45 (65d6c36) |
| Per-bank request and return slack | > 0 ns | | every entry, least +0.137 ns (`doc/integration.rst`, section 7) | run 45 (65d6c36) |
| Loads, slews and fanout | within the limits | 0 over | 0 over, every mode and corner | run 45 (65d6c36) |
| Static IR drop | 2.5% chip + 0.5% lane | 0.019% | 0.518% (0.537% with the lane) | run 45 (65d6c36) |
| DC current density | within the LEF | 0.051 of the limit | 0.351 of the limit | run 45 (65d6c36) |
| DRC, LVS, antennas | 0 markers | 0, clean | 0, clean, 0 | run 45 (65d6c36) |
| Metal coverage per 800 um window | >= 25% | | 25.4% least (Metal2) | run 45 (65d6c36) |
| Scan chains | 4, shift in their lengths | 1 of 1,058 | 1933, 1933, 1934, 1933 flops | run 45 (65d6c36) |
| Shift-mode clocking (R6) | every flop on core_clk | | 0 of 7,743 flops and latches otherwise | run 45 (65d6c36) |
| Unknowns after reset | none | | 7 control outputs known | run 45 (65d6c36) |
| Status pins and chain ends, one register each | 7 of 7 | | 7 of 7 (status-pin check) | run 45 (65d6c36) netlist |
| SF9 throttle (`bench_sf9_throttle_cycles`) | 0 | | 0 | run 45 (65d6c36) |
| Bank read latency | 6 cycles, every bank | | asserted in every bench run | run 45 (65d6c36) bench |
| Power (bench workload, typical) | | 7.9 mW | 96.4 mW | run 45 (65d6c36) |
| Starting utilization | 53% | 64.3% final | 52.85% (core 2026.08 um square, die 2787 um); 67.2% final | run 45 (65d6c36) |
| Cells (synthesis) | planned 41,400 (estimate 33,000, corrected at the first synthesis) | 7,086 each | 12,869 without lanes, 41,213 in all | run 45 (65d6c36) |

## Closed and open

Closed: the full-size RTL (four lanes, ten SRAMs, 64 pads), the bit-exact
reference model, both testbenches with coverage above 98% and mutants within
their bars at both levels (the two lane survivors that no test can show are
proved in `tb/formal`), the lane's whole sign-off, the SF9 throughput goal,
and at the chip: the whole sign-off (setup, hold and recovery in both modes
at every corner, loads and slews, DRC and LVS with the lanes' fill,
equivalence with the chains stitched, reset crossings, gate simulation,
drop, power and the record row), the clock tree (insertion, skew and the
SRAM lag window, on the routed tree balanced on its own extraction), flat
timing across the lanes, current density, the drop split, shift-mode
clocking, scan shift, unknowns after reset, the status pins, the per-bank
table and the floorplan rules in CI.

Open: nothing of the specification's targets. The hand-off views of the release (`make handoff`) are
described in `doc/integration.rst`, section 6. The tools are listed with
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
runs it alone; specification, section 14.2). `make handoff` then writes the
hand-off views into build/handoff (`doc/integration.rst`, section 6). HOME must name a folder, which may be empty: the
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
