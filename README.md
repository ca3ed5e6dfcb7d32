# Lobatse-DIBR

Lobatse-DIBR renders the second view of a 3D TV frame-rate converter. It takes
each interpolated frame from the upconverter at four 24-bit pixels per clock,
projects the depth maps of the two source frames onto it, converts depth to
disparity, splats every pixel into the second view with a z-test and fills the
disocclusions with a depth-weighted filter. It is one flat block in sky130hd
with 13 SRAM macros, clocked at 104 MHz at the slow corner (ss, 1.60 V, 100 C).

![Routed layout of the frozen database, run R08](runs/pictures/r08_final.png)

## Targets and results

The block comes as three databases with the same outline, pins and macros. The
frozen database is the routed layout of the RTL freeze on the kit as
installed. The ECO database is that layout after the kit-update ECO, on the
updated kit. Revision B is the same RTL built again from synthesis on the
updated kit, as a drop-in for the ECO database in the chip top. The frozen
database was built by make from an empty build folder at commit 445cfc9 (run
R08). The ECO database was built by make at commit 05cb980 in a copy of that
build folder, where make found the frozen database up to date (run R11).
Revision B was built by `make revb` at commit f4cb592 (run R15). The table
below gives each target of the specification against the figures that the
sign-off command measured on them, in runs of its checks with --record
(frozen: bench, size, placement, routing, power, slack, exceptions,
constrained, goals; ECO: the same, frozen, electrical and clocks; revision B:
a whole run), and that the release runs of the frozen and ECO configurations
confirm (below). See `runs/` for every run.

| Target | Specification | Frozen (R08) | ECO (R11) | Revision B (R15) |
|---|---|---|---|---|
| Core clock, setup | 9.615 ns at ss with 5% OCV, slack >= 0 | +0.623 ns | +0.367 ns (raised RC) | +0.135 ns (raised RC) |
| Hold | slack >= 0 at every corner | +0.075 ns (ff) | +0.067 ns (ff, raised RC) | +0.028 ns (ff, raised RC) |
| Setup margin for the kit update | frozen slack above the loss that the ECO takes (Block Specification, section 10.7) | +0.623 ns, 0.411 ns required | loss 0.256 ns (0.238 raised RC, 0.018 ECO) | not needed, built on the updated kit |
| Throughput | >= 2.8 pixels per clock | 3.91 (workload run) | same RTL | 3.91 (workload run, the revision's RTL) |
| Synthesized cells | 85,000 planned, at most 169,500 | 63,301 (LANES 4) | same netlist | 62,786 (high effort, the revision's RTL) |
| Placed standard cells | no limit | 88,814 | 89,232 | 80,412 |
| Die area | under 7 mm2 | 6.864 mm2 (3,120 x 2,200 um) | unchanged | unchanged |
| Die aspect | at most 1.5 | 1.418 | unchanged | unchanged |
| Utilization | 56% at placement | 56.9% final (placed cells) | 57.0% final (placed cells) | 56.4% final (placed cells) |
| Routing layers | signals met1 to met5, grid on met4 and met5 | as required, 0 router violations | as required, 0 router violations | as required, 0 router violations |
| Clock skew | port registers within 0.5 ns (func) | 0.182 ns; 0.491 ns over all registers | 0.188 ns; 0.498 ns over all registers | 0.225 ns; 0.534 ns over all registers |
| Static IR drop | 3% per rail | 0.12% (2.19 mV), estimate | 0.12% (2.19 mV), estimate | 0.09% (1.62 mV), estimate |
| Power | no limit (plan estimate 197 mW) | 256.2 mW at the workload, estimate | 260.2 mW, estimate | 234.77 mW, estimate |
| DRC, LVS, antennas | clean | clean (SRAMs as the kit's black boxes) | clean (SRAMs as the kit's black boxes) | clean (SRAMs as the kit's black boxes) |
| Banned cells of the kit update | none in the ECO database | 2,483 (2.80%), replaced by the ECO | 0 | 0 (the update's don't-use list from synthesis on) |
| ECO changes | at most 8% of standard cells, no macro or pin moved | n/a | 3.28% (418 added, 2,495 resized, 0 moved); 4.15% by the sign-off goal; 0 macros, 0 pins | n/a |
| Coverage | 90% lines and branches | 99.67% / 98.70% (release run of R08) | same RTL | 99.67% / 98.70%, passed in the whole run |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 (release run of R08) | same RTL | 27 of 30, 19 of 20, passed in the whole run |

Figures that involve the SRAMs rest on their typical-only Liberty and are
estimates. The ECO and revision B figures are timed with the kit update's
raised capacitance.

Revision B has its own recovery targets, each at least 5% under R11, and its
own aims for clock skew (Block Specification, section 13). The table below
gives them against R14, the first revision with gated SRAM write clocks
(commit 3c96444), and R15, the same RTL with the repairs' own allowances
taken out (commit f4cb592), by the sign-off command's whole run of each.

| Target of revision B | Aim | R11 | R14 | R15 |
|---|---|---|---|---|
| Power at the workload | 247.19 mW | 260.19 mW | 239.30 mW (8.0% under R11), met | 234.77 mW (9.8% under R11), met |
| Standard-cell area | 908,798 um2 | 956,630 um2 | 945,499 um2 (1.2% under R11), missed | 917,052 um2 (4.1% under R11), missed |
| Clock skew, all core_clk registers | 0.30 ns | 0.498 ns | 0.703 ns, missed | 0.534 ns, missed |
| Clock skew, port registers | under 0.20 ns | 0.188 ns | 0.315 ns, missed | 0.225 ns, missed |
| Clock network power | none | 40.05 mW | 36.82 mW | 33.33 mW |
| Flow's final timing against sign-off | worst slacks within 20 ps, 1,000 worst setup endpoints within 2% | not met (up to 3.29%) | met: 6 ps, and 7 ps (0.08%) | met: 9 ps, and 4 ps (0.04%) |
| Drop-in for release 1.4 | same outline, pins, pin shapes and order | n/a | the abstracts agree; sign-off's frozen check passes | the same |

## RTL freeze

The RTL is frozen at commit 7a9028f, its last change, and the frozen database
is the one that make builds from commit 445cfc9 (R08). The freeze of commit
6783109 was lifted for review findings: the reset synchronizers and their
timing (DR-22), the fold of equal columns in the splat engine for receding
surfaces (DR-23, DR-24), the text findings DR-25 to DR-30, and assertions
behind the surviving mutants. After 7a9028f only the testbench, the checks and
the layout changed: the repair margins were raised to 0.55 ns of setup and 45%
of slew, because the sign-off command's extraction reads more capacitance than
the router's on some long nets (Block Specification, section 10.7), and at
445cfc9 the clock trunk nets are held to met3 and met4 and the routed trees
are evened out, because the trunk routed on met1 and met2 had raised clock
skew to 0.728 ns (Block Specification, section 8.7). The frozen database of
925d6a3 (R06) is replaced by that of 445cfc9 (R08). Later commits change what
make builds around it, not the database itself: at f5a1bed the ECO repairs
slew to 80% of the limit instead of the frozen flow's 55% (Block
Specification, section 11), which gives the ECO database of R10, at 8bfd430
the GDS merge draws the pin shapes in metal, so that the GDS of both databases
that sign-off checks is the one that the chip top takes, and from 39736e8 to
05cb980 the ECO replaces each banned delay gate by a chain of allowed ones and
repairs hold only where it is missed, at an aim of 0.10 ns, which gives the
ECO database of R11. Revision B has an RTL freeze of its own at commit
3c96444: it keeps the RTL of 7a9028f apart from its two SRAM wrappers
(`rtl/revision_b/`), which clock each macro's write port through a clock gate
that opens only in cycles that write, because the macros' Liberty charges the
same energy at every clock edge whatever the chip select (Block
Specification, section 13.6). The function is unchanged, and both RTL
versions pass the locked testbench. Its flow settings stand in
`flow/revision_b.mk`.

## Release

Release 2.0, which is to carry revision B, is not named. Its release runs, a
`signoff run --release` of all three configurations from a clean checkout,
have not been made, and revision B is not signed off: its area target stands
in `signoff/pending` (below), and `--release` accepts nothing open. Release
1.4's databases still build and sign off: `make signoff NUM_CORES=8` in a
fresh clone of commit f2e50e4 with an empty build folder built the frozen
and ECO databases with final DEFs byte for byte those of R08 and R11 and the
ECO counts of R11 (3.28%), then revision B with the final DEF of R15, and
ran the project's own checks and all three configurations in 132 minutes
with exit 0: frozen SIGNOFF PASS (30 checks, record check passed), ECO
SIGNOFF PASS (32 checks, record and rebuilt checks passed), revision B
SIGNOFF OPEN (30 checks passed, the record check among them; only the area
goal open) (`runs/excerpts/r15_clean_make_signoff.txt`). A fresh clone of
commit f4cb592 (`make gds eco NUM_CORES=8`) had given the same two DEFs, and
a fresh clone of commit 1990c15, run as CI runs it,
built the frozen and ECO databases with final DEFs byte for byte those of
R08 and R11, and revision B with that of R13. On those databases the record
checks of the frozen and ECO configurations passed in partial runs (16 and 17
figures within their bounds), and `make eco-counts` gave the counts of R11
(`runs/excerpts/r13_release14_record.txt`).

Release 1.4 is commit bdd5185. Both sign-off configurations passed
`signoff run --release`, by `make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8` in the clean clone in which make had built the frozen database
from an empty build folder at commit 445cfc9 and the ECO database of R11 at
commit 1c937f7; at bdd5185 make found both databases up to date, with the
same ECO counts, and wrote the hand-off views again with the timing models of
the shift mode added. The frozen configuration gave SIGNOFF PASS with 30
checks passed (R08, its record check within 2% of the recorded figures) and
the ECO configuration SIGNOFF PASS with 32 checks passed (R11, its record
check equal to the recorded figures and its rebuilt check comparing the
committed LEF and the six Liberty models with a fresh build). No item stands
in `signoff/pending`. The make call took 141 minutes. Commits after bdd5185
change documents, run records and the proofs of `make prove`, none of which
make reads to build either database or its views.

Release 1.3 was commit 1c937f7, with the same databases. Both
configurations passed `signoff run --release` in the same clone, where make
built the ECO database of R11 again with the same counts (frozen: 30 checks,
ECO: 32 checks). Its integration notes still gave the IR drop of R11 as not
measured, and commit 044c087 gives it.

Release 1.2 was commit 805aac7. Both sign-off configurations passed
`signoff run --release`, by `make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8` in the clean clone in which make had built the frozen database
from an empty build folder at commit 445cfc9 and the ECO database at commit
f5a1bed; at 805aac7 make found both databases up to date and wrote their GDS
again, with the pins in metal. The frozen configuration gave SIGNOFF PASS
with 30 checks passed (R08, its record check within 2% of the recorded
figures) and the ECO configuration SIGNOFF PASS with 32 checks passed
(R10, its rebuilt check comparing the committed LEF and Liberty models with
a fresh build).

Release 1.1 was commit 4fb11c0. Both sign-off configurations passed
`signoff run --release`, by `make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8` in a clean clone in which make had built both databases from an
empty build folder at commit 445cfc9; commit 4fb11c0 keeps their layout
inputs, so make found them up to date. The frozen configuration gave SIGNOFF
PASS with 30 checks passed (R08, its record check within 2% of the recorded
figures) and the ECO configuration SIGNOFF PASS with 32 checks passed (R09,
its rebuilt check comparing the committed LEF and Liberty models with a fresh
build). No item stands in `signoff/pending`.

Release 1.0 was commit c466f13, with the databases of R06 and R07. Release
1.1 replaced them with those of R08 and R09, for the clock skew fix, and
release 1.2 replaced the ECO database of R09 by that of R10, for the ECO's
setup loss, and signed off the GDS with its pins in metal. Release 1.3
replaced the ECO database of R10 by that of R11, which changes 3.28% of the
standard cells in place of 4.33%. Release 1.4 keeps both databases and adds
the timing models of the shift mode to the hand-off views.

## Status

Closed:
- Specification, interface, integration notes, review table and verification
  record (`doc/`).
- Murphi models of the splat bank pipeline (two and three lanes) and the line
  handoff (`formal/`; `make model` passes at commit da1bd7b: 3.77M, 3.77M,
  1.09M and 6.26M states).
- Complete RTL at full size (`rtl/`), reference model (`model/`), the
  self-checking top-level testbench (`tb/dibr_tb.sv`, twelve runs) and the
  unit testbenches (`tb/unit/`, `make unit`, 15 runs).
- Cases 4 and 5 of the second review, each with a test and a fix (DR-22,
  DR-23); the receding run measures 3.91 pixels per clock at gradients 0.2,
  0.19, 0.21 and 1/9, and checks 3.86 as the full-rate bound.
- Every surviving mutant has an assertion of its invariant or a test that
  catches it (the bank tail join, caught since the full-rate bound).
- Both databases of release 1.4: the release runs of both configurations,
  SIGNOFF PASS (R08: 30 checks, R11: 32 checks), with the project's own
  checks passing in the same make call.
- The hand-off GDS is the GDS that sign-off checks, with every pin shape
  drawn in metal (commit 8bfd430); the hand-off GDS of release 1.1, equal to
  it, also passed the sign-off DRC and LVS in a partial run.
- Clock skew: its cause (the trunk routed on met1 and met2, off the layers
  that the tree builder estimates) and its fix (R08): 0.491 ns by sign-off
  against 0.728 ns in R06, and 0.182 ns at the core_clk port registers.
- The kit-update ECO: banned cells and raised rules derived from the kit,
  ECO stage, counts and sign-off configuration (`flow/eco.tcl`,
  `scripts/kit_update.tcl`, `scripts/eco_counts.tcl`, `signoff/dibr_eco.toml`).
  On R08 it leaves 0 banned instances, moves no macro or pin and changes 3.28%
  of the standard cells, none of them an unchanged cell moved (R11).
- The ECO's hold buffers: R10's 1,315 came from the router's hold repair
  padding ends that already met its aim, mostly scan shift paths. With each
  banned delay gate replaced by a chain of allowed ones and only missed ends
  repaired, R11 adds 418 cells in all (Block Specification, section 11).
- The ECO's own setup loss: R09 lost 0.235 ns of worst slack beyond the
  raised capacitance's 0.238 ns, because its slew repair, at the frozen
  flow's margin, rebuffered 673 nets that sign-off had within the limit and
  sent the new buffers on detours. With its own slew margin the ECO takes
  0.006 ns (R10) and 0.018 ns (R11), and the ECO database of R11 has
  +0.367 ns of setup slack.
- The setup margin for the kit update (Block Specification, section 10.7):
  on R08 and R11 the raised capacitance (L_rc, 0.292 ns) and the swaps with
  the ECO's own changes (0.119 ns) were measured endpoint by endpoint by the
  sign-off command over the 50 worst endpoints, which asks for 0.411 ns; the
  whole loss was at most 0.332 ns on any of the 1,430 worst endpoints, and
  R08 has +0.623 ns.
- Hand-off views of both databases (`make handoff`), with the ECO database's
  LEF and Liberty models of both modes committed in `views/generated/`. The
  models agree with the block within 10 ps at the compared ports of each
  interface in both modes, and the comparison was seen to fail on a model
  with a port's arcs removed.
- Revision B (R15): `make revb` builds the revision's RTL freeze (commit
  3c96444, gated SRAM write clocks) from synthesis on the updated kit with
  the settings of `flow/revision_b.mk`, and `signoff/dibr_revb.toml` signs it
  off against the ECO database of release 1.4 as a drop-in ([frozen]: ports,
  pins, pin order, outline). The whole sign-off run of R15 gave SIGNOFF OPEN:
  29 checks passed, DRC and LVS among them, and only the area goal stands
  open, in `signoff/pending`. Its final netlist is proved equal to the
  revision's RTL (`make revb-checks`, and the sign-off command's equiv and
  rtl checks), its chains pass the shift check, and its abstract equals that
  of release 1.4 in outline, pins and pin shapes (`scripts/lef_compare.py`,
  seen to fail on a moved pin and a truncated file).
- Revision B's power target: 234.77 mW in R15 (9.8% under R11), with the
  gated SRAM write clocks (macros 106.4 to 90.3 mW, Block Specification,
  section 13.6) and a clock network of 33.33 mW against 40.05 mW in R11.
- The repairs' own allowances in revision B (R15, Block Specification,
  section 13.7): the router's hold repair padded ends that already met the
  hold margin (5,243 hold cells in R14, 135 in R15), the scan chains hopped
  between gated and free clock branches, and the setup repair on global
  routes sized all cells for a few failing ends. Together they took
  28,447 um2 off R14.
- Revision B's hand-off views: from commit f2e50e4 its SPEF comes from the
  open extractor, equal to the SPEF that its final timing and sign-off read,
  and its timing models are written from it; on R15 they agree with the
  block within 9 ps at ss and 1 ps at ff (Lobatse-DIBR Integration Notes,
  section 12). The frozen and ECO views keep the router's extraction, and a
  fresh `make handoff-eco` gave the committed views byte for byte.
- Area and power breakdown of a routed database (`scripts/cell_breakdown.py`,
  `make breakdown-eco`, `make revb-breakdown`), on the sign-off command's
  per-instance power; its totals equal the sign-off figures, and it was seen
  to fail on a truncated power table and a changed power figure.
- Extraction against sign-off: the router's extraction and the open
  extractor read the same rules differently on wide upper wires over
  parallel lower ones and on short nets with many vias, and no option of the
  router closes it (Block Specification, section 13.2). Revision B's final
  timing reads the open extractor's parasitics, equal to sign-off's, with the
  SDC read behind them. On R15 the worst slacks agree within 9 ps and the
  1,000 worst setup endpoints within 4 ps (0.04% of the period), where the
  bound is 20 ps and 2% (`make slack-compare`, seen to fail on a mismatched
  pair).
- The input ports' hold misreading that the ECO's hold aim covers is the
  register that the SDC picks as the port delays' reference before any
  parasitics are read, and the router's extraction of the clock trunk nets,
  not the two corners in one session (Block Specification, section 13.3).
  Revision B reads the SDC again behind each stage's parasitics and keeps no
  allowance for it.
- Global-route overflow: read by location in R08 (section 4 of its record).
  It lies at the feet of two channels of z-buffer set 1, where the plan's
  fixed channels carry the traffic between the central channel and the
  middle band, and it stays; detailed routing is clean.

Open:
- Revision B's area target is missed after five attempts (R12 trials B, F
  and G, R14 and R15): 917,052 um2 in R15, 4.1% under R11, where 5% (908,798
  um2) is asked. It stands in `signoff/pending`. What remains is the setup
  repair after the clock tree (53,361 um2 of buffers and 32,903 um2 of
  upsizing in R15), which starts from -3.6 ns on 2,318 ends, most of them the
  enables of wide register banks whose nets synthesis leaves to layout
  (record of R15, sections 2 and 5). Release 2.0 therefore cannot be named, since
  `signoff run --release` accepts nothing open.
- Clock skew misses revision B's aims: 0.534 ns over all core_clk registers
  in R15 (aim 0.30 ns), and 0.225 ns at the port registers (aim under
  0.20 ns, limit 0.5 ns). The frozen and ECO databases have 0.491 and 0.498
  ns, set by gated branches of the hole fill and one gate of z-buffer bank 0
  of set 0. A skew bound at the tree step narrowed the gated subtrees but
  cost 25,698 um2 and 5.6 mW on the revision (R12 trial H), and evening out
  the routed trees on sign-off parasitics was not tried.
- The repairs inside the router read its own extraction, with margins
  derived from the measured gap (Block Specification, section 13.3). Revision
  B's closure step after routing reads the sign-off parasitics; on R13 it
  resized one buffer for slew, and on R14 and R15 it changed nothing. Its
  repair branch routed clean on a trial of R15 (hold and slew repair, 47
  cells, 24 nets routed again), where the sign-off command's routing,
  antenna, electrical and slack checks passed (DRC not run); its setup
  repair has not yet been needed by any build.
- The frozen and ECO databases' final timing still uses the router's
  extraction, which reads up to 1.6 times less capacitance than sign-off's
  on some long nets; their raised margins cover it (Block Specification,
  section 10.7).
- The margin terms come from two ECOs (R10, R11) of one frozen database, and a
  new frozen database needs them measured again. `make swap-loss` alone leaves
  out the three three-input cells, one of which (0.976 ns through it) lies
  within the slack of the measured endpoints; the figure measured on the ECO
  database includes them.
- The ECO's hold aim of 0.10 ns holds 0.05 ns for the flow's misreading of
  the input ports' hold, measured on one database. Its cause is now known
  (above), but the ECO keeps its aim, since changing its inputs would change
  the ECO database of release 1.4. Hold on the ECO database is +0.067 ns, at
  the upstream input ports, against +0.075 ns on the frozen database.
- The sign-off command's equiv check passes on all three databases but notes
  that it is not a full proof: about 640 of 46,750 compare points, in the
  hole fill's sum and divide lanes, rest on 20,000 random cycles. The
  project's eqcheck returned EQUIVALENT, with its certificate checked, on
  the frozen database and on revision B (R15) in the clean `make signoff`
  run below; for the ECO database that run did not call it.
- The functional mode's model comparison leaves out the reset ports, which
  are timed through a max-delay exception that the comparison does not load.
  The shift mode's comparison covers them.
- The SRAM input gate area of 0.06 um2 is nominal, since the kit states
  none. DRC has not run the density rules, and the SRAMs are the kit's black
  boxes in DRC and LVS.
- Four mutants survive the sign-off draws (2, 7, 21 and 99), and none is
  proved equivalent by a tool. Each has an assertion of its invariant, and
  `make prove` proves the assertions and the steps of their arguments without
  bound (thirteen proofs, Verification Record, section 3.2), except two facts
  that are taken from the code: that the stripe flag of mutant 2 equals the
  design's at the two beats where it is read, which follows from counting,
  and that the projection's line-start flag reaches nothing in the disparity
  unit but the column restart and the parameter copies. The slowest proof
  takes from 229 s to 992 s.

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants,
coverage) beside the flow at full size through the final stage, then the
floorplan check, the early sign-off on the placed design, the equivalence,
reset and scan checks, the sign-off command's placement, macro, grid, routing
and slack checks on the routed design, and beside them the kit-update ECO with
its counts and the ECO configuration's frozen and slack checks, and revision B
from synthesis with its configuration's frozen and slack checks. A fresh clone
of commit 1a19aac passed all 11 steps in 17 minutes at 8 threads. Other
targets:
`make gds`, `make eco`, `make eco-counts`, `make handoff` (views of both
databases into `build/handoff/`), `make handoff-views`, `make unit`, `make
checks`, `make kit-update-report`, `make swap-loss` (the swap loss of the kit
update on the frozen database), `make prove` (unbounded proofs of the RTL
invariants, outside CI, up to about 20 minutes), `make revb` (revision B
into `build/dibr_revb`, at 8 threads whatever NUM_CORES says, since the
layout repeats only at one thread count), `make revb-checks`, `make
revb-breakdown` and `make breakdown-eco` (area and power by category, after a
sign-off run with the power check), `make slack-compare` and `make
rc-compare` (the flow's timing and parasitics against a sign-off run),
`make signoff` (the three databases to GDS and their three sign-off
configurations with the project's own checks, 132 minutes at 8 threads from
a clean clone of commit f2e50e4; pass `SIGNOFF_FLAGS=--record` or
`--release`), and `make model` (the Murphi models, outside CI; needs the
`rumur` package).

## Tools

The sign-off command `signoff` (1.6d) is required: it is the project's
sign-off, and only its SIGNOFF PASS signs the block off. The flow also needs a
synthesis tool, a place-and-route tool, a simulator and an equivalence
checker; Lobatse-DIBR Flow Tools, section 1 (in `tools/`), names them with
their versions and the step each one runs. OpenROAD draws the layout pictures
and KLayout merges the GDS. `make prove` needs SymbiYosys (SBY v0.68) with
Yosys and its built-in SystemVerilog reader, Yices and ABC, and `make model`
needs rumur.
