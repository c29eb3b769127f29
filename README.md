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

## Release 1.0

Release 1.0 rests on chip run 21 and the lane's sign-off before it, from a clean clone of
this repository at commit 17536aa (`runs/chip_17_closure.rst`, section 4,
says how the run was assembled), followed by `make handoff`, which built
and checked every hand-off view.

| Level | Verdict | Figures of the run |
|---|---|---|
| lane | **SIGNOFF PASS**, also with `--release` (28 checks) | setup +2.085 ns, hold +0.087 ns, 7,086 cells, 7.9 mW, drop 0.019% |
| chip | **SIGNOFF FAIL**: 27 checks pass; slack open, electrical and clocks fail | hold -0.036 ns at fast on one end, setup met, 0 DRC markers, LVS clean, 95.8 mW, drop 0.525% |

**The chip is not signed off.** What stands open, each item in
`signoff/pending` with its figure and cause:

- hold at the fast corner, -0.036 ns, on the one path from lane 3's
  `scan_out` into the lockup latch behind it (flat timing: -0.052 ns);
- bank 4's `A_DOUT[27]` drives 65.42 fF against the SRAM's 64 fF limit;
- the clock tree, by the project's own check: insertion 3.711 ns and skew
  1.188 ns at slow against 3.5 ns and 0.6 ns, and three SRAM clocks outside
  their lag window; the routed branches to the far bank ports run about
  0.9 ns over the tree's estimate;
- the chip's record row, written only once the chip passes.

The clocks check and one electrical item of run 21 failed only on pending
rows for clock and signal slew that no longer fail; those rows are gone.

## Targets and results

Each figure names the run that gave it; runs are listed in `runs/runs.rst`.
Chip run 21 is the release run of the section above, at commit 17536aa. The lane figures are the lane's sign-off in the same clean clone at 8b02963, whose lane inputs equal those of 17536aa.

| Target | Limit | Lane | Chip | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | FAIL, items in `signoff/pending` | lane release sign-off (8b02963); chip run 21 (17536aa) |
| Core clock setup and recovery, slow | >= 0 ns | +2.085 ns | met (+0.634 ns recovery, latches borrow to 0) | lane release sign-off (8b02963); chip run 21 (17536aa) |
| Hold slack, slow and fast (function and shift) | >= 0 ns | +0.363 / +0.087 ns | +0.165 / -0.036 ns (one end) | lane release sign-off (8b02963); chip run 21 (17536aa) |
| Result clock setup, slow (`res_clk`) | >= 0 ns | | +1.141 ns (flat timing) | chip run 21 (17536aa) |
| Clock insertion delay from the pad, slow | <= 3.5 ns | 0.791 ns inside the lane | 3.711 ns latest, 2.833 ns mean (own check) | chip run 21 (17536aa) |
| Clock skew, flops and SRAM pins, slow | <= 0.6 ns | 0.058 ns | 1.188 ns (own check) | chip run 21 (17536aa) |
| SRAM clock lag window | -0.5 to +0.5 ns | | 7 of 10 within; res_ram leads by 0.927 ns | chip run 21 (17536aa) |
| Per-bank request and return slack | > 0 ns | | every entry, least +0.125 ns (`doc/integration.rst`, section 7) | chip run 21 (17536aa) |
| Static IR drop | 2.5% chip + 0.5% lane | 0.019% | 0.525% | lane release sign-off (8b02963); chip run 21 (17536aa) |
| DC current density | within the LEF | 0.051 of the limit | 0.349 of the limit | chip run 21 (17536aa) |
| DRC, LVS, antennas | 0 markers | 0, clean | 0, clean, 0 | chip run 21 (17536aa) |
| Metal coverage per 800 um window | >= 25% | | 25.2% least (Metal2) | chip run 21 (17536aa) |
| Scan chains | 4, shift in their lengths | 1 of 1,058 | 1933, 1933, 1934, 1933 flops | chip run 21 (17536aa) |
| SF9 throttle (`bench_sf9_throttle_cycles`) | 0 | | 0 | chip run 21 (17536aa) |
| Bank read latency | 6 cycles, every bank | | asserted in every bench run | chip run 21 (17536aa) bench |
| Starting utilization | 53% | 64.3% final | 52.85% (core 2026.08 um square, die 2787 um) | chip run 21 (17536aa) |
| Cells (synthesis) | planned 41,400 (estimate 33,000, corrected at the first synthesis) | 7,086 each | 12,869 without lanes, 41,213 in all | chip run 21 (17536aa) |

## Closed and open

Closed: the full-size RTL (four lanes, ten SRAMs, 64 pads), the bit-exact
reference model, both testbenches with coverage above 98% and mutants within
their bars at both levels (the two lane survivors that no test can show are
proved in `tb/formal`), the lane's whole sign-off and its release, the SF9
throughput goal, and at the chip: setup and recovery, DRC and LVS with the
lanes' fill, equivalence with the chains stitched, reset crossings, gate
simulation, drop, current density, scan shift, the per-bank table, the
floorplan rules in CI and the hand-off views.

Open: the three items of the release section and the chip's record row, each
in `signoff/pending` with its figure and cause. The tools are listed with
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
final netlists, unknowns after reset, utilization, flat timing across the
lanes in both modes, clock tree, per-bank slack, current density, drop split,
shift-mode clocking and the lane proofs). `make handoff` then writes the
hand-off views into build/handoff (`doc/integration.rst`, section 6).
