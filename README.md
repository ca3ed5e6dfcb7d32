# Lobatse-DIBR

Lobatse-DIBR renders the second view of a 3D TV frame-rate converter. It takes
each interpolated frame from the upconverter at four 24-bit pixels per clock,
projects the depth maps of the two source frames onto it, converts depth to
disparity, splats every pixel into the second view with a z-test and fills the
disocclusions with a depth-weighted filter. It is one flat block in sky130hd
with 13 SRAM macros, clocked at 104 MHz at the slow corner (ss, 1.60 V, 100 C).

![Routed layout of the frozen database, run R16](runs/pictures/r16_frozen_final.png)

## Targets and results

The block comes as three databases with the same outline, pins and macros. The
frozen database is the routed layout of the RTL freeze on the kit as
installed. The ECO database is that layout after the kit-update ECO, on the
updated kit. Revision B is the same RTL built again from synthesis on the
updated kit, as a drop-in for the ECO database in the chip top. All three
carry the stream reset of commit 8018c63 (below) and were built by make at
commit 344b13d: the frozen database as run R16, the ECO database on it as
R17 and revision B as R18. The table below gives each target of the
specification against the figures that the sign-off command measured on
them in the whole runs of `make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`
at commit 6d0bdba, which ran every stage again after a comment of the flow
settings had changed, with the same final DEFs of the frozen database and
revision B (record of R16 to R18, section 5). See `runs/` for every run.

| Target | Specification | Frozen (R16) | ECO (R17) | Revision B (R18) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 31 checks | OPEN, 29 checks passed, the area goal open |
| Core clock, setup | 9.615 ns at ss with 5% OCV, slack >= 0 | +0.407 ns | +0.109 ns (raised RC) | +0.056 ns (raised RC) |
| Hold | slack >= 0 at every corner | +0.055 ns (ff) | +0.066 ns (ff, raised RC) | +0.022 ns (ff, raised RC) |
| Setup margin for the kit update | frozen slack above the loss that the ECO takes (Block Specification, section 10.7) | +0.407 ns | loss 0.298 ns at the worst slack, ECO +0.109 ns | not needed, built on the updated kit |
| Throughput | >= 2.8 pixels per clock | 3.91 (workload run) | same RTL | 3.91 (workload run, the revision's RTL) |
| Synthesized cells | 85,000 planned, at most 169,500 | 63,013 (LANES 4) | same netlist | 61,196 (high effort, the revision's RTL) |
| Placed standard cells | no limit | 86,665 | 87,016 | 79,941 |
| Die area | under 7 mm2 | 6.864 mm2 (3,120 x 2,200 um) | unchanged | unchanged |
| Die aspect | at most 1.5 | 1.418 | unchanged | unchanged |
| Utilization | 56% at placement | 57.3% final (flow's report) | 57.3% final | 56.9% final |
| Routing layers | signals met1 to met5, grid on met4 and met5 | as required, 0 router violations | as required, 0 router violations | as required, 0 router violations |
| Clock skew | port registers within 0.5 ns (func) | 0.271 ns; 0.748 ns over all registers | 0.359 ns; 0.797 ns over all registers | 0.213 ns; 0.649 ns over all registers |
| Static IR drop | 3% per rail | 0.12% (2.19 mV), estimate | 0.12% (2.19 mV), estimate | 0.10% (1.77 mV), estimate |
| Power | no limit (plan estimate 197 mW) | 257.59 mW at the workload, estimate | 261.46 mW, estimate | 237.18 mW, estimate |
| DRC, LVS, antennas | clean | clean (SRAMs as the kit's black boxes) | clean (SRAMs as the kit's black boxes) | clean (SRAMs as the kit's black boxes) |
| Banned cells of the kit update | none in the ECO database | 1,925 (2.22%), replaced by the ECO | 0 | 0 (the update's don't-use list from synthesis on) |
| ECO changes | at most 8% of standard cells, no macro or pin moved | n/a | 2.64% (351 added, 1,937 resized, 2 moved); 3.41% by the sign-off goal; 0 macros, 0 pins | n/a |
| Coverage | 90% lines and branches | 100% / 99.56% | same RTL | 100% / 99.56%, passed in the whole run |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | same RTL | 27 of 30, 19 of 20, passed in the whole run |

Figures that involve the SRAMs rest on their typical-only Liberty and are
estimates. The ECO and revision B figures are timed with the kit update's
raised capacitance. The setup margin for the kit update was derived on R08
as 0.411 ns (Block Specification, section 10.7). On R16 it is measured
directly: the ECO of R17 takes the worst setup slack from +0.407 ns to
+0.109 ns, so the frozen slack covers the loss with 0.109 ns to spare.

Revision B has its own recovery targets, each at least 5% under R11, the ECO
database of release 1.4, and its own aims for clock skew (Block
Specification, section 13). The table below gives them against R15, the
last revision on the RTL before the stream reset (commit f4cb592), and R18,
by the sign-off command's whole run of each.

| Target of revision B | Aim | R11 | R15 | R18 |
|---|---|---|---|---|
| Power at the workload | 247.19 mW | 260.19 mW | 234.77 mW (9.8% under R11), met | 237.18 mW (8.8% under R11), met |
| Standard-cell area | 908,798 um2 | 956,630 um2 | 917,052 um2 (4.1% under R11), missed | 931,939 um2 (2.6% under R11), missed |
| Clock skew, all core_clk registers | 0.30 ns | 0.498 ns | 0.534 ns, missed | 0.649 ns, missed |
| Clock skew, port registers | under 0.20 ns | 0.188 ns | 0.225 ns, missed | 0.213 ns, missed |
| Clock network power | none | 40.05 mW | 33.33 mW | 36.07 mW |
| Flow's final timing against sign-off | worst slacks within 20 ps, 1,000 worst setup endpoints within 2% | not met (up to 3.29%) | met: 9 ps, and 4 ps (0.04%) | worst slacks met: 0.9 ps, 0.2 ps and 2.5 ps in shift; endpoints missed at one: 999 within 4 ps, scan_out[14] 278 ps (2.90%, the flow pessimistic) |
| Drop-in for release 1.4 | same outline, pins, pin shapes and order | n/a | the abstracts agree; sign-off's frozen check passes | the same |

## RTL freeze

The RTL is frozen at commit 8018c63. It changes the RTL of the earlier
freeze (commit 7a9028f) in the input streams alone: a core reset alone keeps
every beat that the west, depth and vector streams have taken, so that
core resets in quick succession can no longer pair the west frame k with
the depth maps and vectors of a later frame (Lobatse-DIBR Interface
Specification, section 4.2). The skid buffers and hold flags are cleared
only while both resets are low, through a fourth reset synchronizer, and the
aligner takes no decision during the initial clear. Revision B keeps its own
SRAM wrappers (`rtl/revision_b/`, freeze of commit 3c96444), which clock
each macro's write port through a clock gate that opens only in cycles that
write (Block Specification, section 13.6), over the same RTL.

The frozen database of R08 and the ECO database of R11 (release 1.4) and
revision B of R15 hold the old input logic, and all three were replaced by
databases built again from synthesis. Their make flow stays in the history:
`make signoff` in a fresh clone of commit f2e50e4 builds R08, R11 and R15
(its clean run took 132 minutes with exit 0), and `make gds` and `make revb`
at commit 159be54 gave the final DEFs of R08 and R15 byte for byte again on
the present machine. No ECO script or patch of those databases is needed by
the new ones, since the kit-update ECO is a scripted stage that ran
unchanged in kind on R16. The flow changes of commit
344b13d that came with the rebuild are given in the record of R16 to R18,
section 2: every database takes its pins from release 1.4's abstract, every
flow reads the SDC again behind its parasitics and ends with the closure
step on sign-off's parasitics, the ECO repairs only missed hold ends, and
revision B lifts z-buffer set 1 by 40 um.

## Release

Release 1.5 is commit 76d4d04, with the frozen database of R16 and the ECO
database of R17, both with the stream reset. In a fresh clone of that
commit with an empty build folder, `make signoff-frozen signoff-eco
SIGNOFF_FLAGS=--release NUM_CORES=8` built both databases with final DEFs
byte for byte those of R16 and R17 and the same ECO counts (2.64%), ran the
project's own checks, and gave SIGNOFF PASS on both configurations: frozen
30 checks (its record check passed, 17 of 17 figures), ECO 32 checks (record
and rebuilt checks passed), in 76 minutes
(`runs/excerpts/r16_r17_release.txt`). Commits after 76d4d04 change
documents alone. Revision B is not in the release: its area target stands in
`signoff/pending` (below), and `signoff run --release` accepts nothing
open.

Release 1.4 (commit bdd5185) carried R08 and R11, which do not have the
stream reset, and passed `signoff run --release` on both of its
configurations, from a clean checkout, with the timing models of the shift
mode added to the hand-off views. Releases 1.0 to 1.3 (commits c466f13,
4fb11c0, 805aac7 and 1c937f7) carried the earlier databases R06, R07 and R08
to R11 (`runs/README.rst`).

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
- Frame alignment through core resets: a core reset alone keeps every beat
  that the input streams have taken, so repeated core resets no longer pair
  frames of different index (Interface Specification, section 4.2). The
  core_reset run repeats six resets while the west stream is still inside
  its first frame, and four while the fabric streams are, and checks each
  output frame against the input frames of equal index; it fails on the old
  RTL. The power_up run and the front unit bench check that both resets
  together drop a held sof beat and a core reset alone keeps it.
- Cases 4 and 5 of the second review, each with a test and a fix (DR-22,
  DR-23); the receding run measures 3.91 pixels per clock at gradients 0.2,
  0.19, 0.21 and 1/9, and checks 3.86 as the full-rate bound.
- Every surviving mutant has an assertion of its invariant or a test that
  catches it (the bank tail join, caught since the full-rate bound).
- The frozen and ECO databases on the stream reset RTL: whole sign-off runs
  with --record, SIGNOFF PASS (R16: 29 checks, R17: 31 checks), with the
  project's own checks passing in the same make call, and release 1.5 from a
  clean checkout (SIGNOFF PASS with --release, 30 and 32 checks). Their pins, pin
  shapes, layers and outline are those of release 1.4, and the hand-off
  views in `views/generated/` are those of R17.
- The kit-update ECO on R16: 0 banned instances left, no macro or pin moved,
  2.64% of the standard cells changed by its own count (3.41% by the
  sign-off goal), +0.109 ns of setup and +0.066 ns of hold on the raised
  tables. It repairs hold only where its aim is missed, in the swap step and
  in the routed repair, and reads the SDC again behind its extraction.
- Every flow closes on the sign-off command's parasitics: the SDC is read
  again behind each stage's parasitics, and a closure step after routing
  repairs slew, setup and hold on the open extractor's parasitics as an ECO
  round. On R16 and R17 it found nothing to repair; on R18 it upsized one
  clock tree buffer and one slew buffer.
- The hand-off GDS is the GDS that sign-off checks, with every pin shape
  drawn in metal.
- Revision B (R18): `make revb` builds the revision's RTL from synthesis on
  the updated kit with the settings of `flow/revision_b.mk`, and
  `signoff/dibr_revb.toml` signs it off against the ECO database as a
  drop-in ([frozen]: ports, pins, pin order, outline). Its abstract equals
  that of release 1.4 in outline, pins and pin shapes
  (`scripts/lef_compare.py`). Its power target is met (237.18 mW).
- Area and power breakdown of a routed database (`scripts/cell_breakdown.py`,
  `make breakdown-eco`, `make revb-breakdown`).
- All thirteen unbounded proofs of `make prove` pass on the stream reset RTL
  (14.1 minutes, Verification Record, section 3.2).

Open:
- Revision B's area target is missed after six attempts (R12 trials B, F
  and G, R14, R15 and R18): 931,939 um2 in R18, 2.6% under R11,
  where 5% (908,798 um2) is asked, and worse than R15's 917,052 um2 on the
  old RTL. It stands in `signoff/pending`. The new netlist needed set 1 of
  the z-buffers lifted by 40 um to route (Block Specification, section
  13.8), and what remains is the setup repair after the clock tree on the
  enables of wide register banks, as in R15. No RTL change for area was
  made, since the stream reset was the only change asked of this RTL. No
  release of revision B can be named while it is open.
- Clock skew over all core_clk registers rose to 0.748 ns on R16 and 0.797
  ns on R17 (R08: 0.491 ns), set by the gated branches of z-buffer set 0
  (clockgate$_2 of bank 0, mean 5.005 ns, and clockgate$_1 of bank 2, up to
  5.078 ns, against a mean of 4.561 ns at ss). No limit applies to it and
  the port registers stay within 0.5 ns (0.271 and 0.359 ns). Revision B's
  aims (0.30 and under 0.20 ns) are missed (0.649 and
  0.213 ns). Evening out the routed trees on sign-off parasitics
  was not tried.
- The closure step's repeater for a clock net whose buffer is already the
  strongest has not been needed by any build, so no build has run it.
- Nothing proves the new alignment rule itself: that a core reset discards
  no beat and leaves the streams no further apart, or that the stream reset
  asserts only with both pins. The testbench checks them, and the assertion
  keep_reset_needs_both runs in every testbench run (it failed the core_reset
  run on a copy whose synchronizer took core_rst_n alone); the proofs carry
  only the invariants that their induction needs.
- The testbench accepts either outcome for a frame that may or may not have
  started at a core reset, when the ports cannot tell, and the bench's own
  seed resolves it as held; the lost outcome ran only in trial seeds. A
  source that restarts its stream at a core reset alone leaves stale kept
  beats in the block, and recovery then rests on the sources being within
  one frame. Both resets together clear the inputs as at power-up, so
  sources that keep running through repeated resets of both pins are paired
  by the two-bit numbers alone.
- The sign-off command's equiv check passes on all three databases but notes
  that it is not a full proof: about 640 compare points, in the hole fill's
  sum and divide lanes, rest on random cycles.
- The functional mode's model comparison leaves out the reset ports, which
  are timed through a max-delay exception that the comparison does not load.
  The shift mode's comparison covers them.
- The SRAM input gate area of 0.06 um2 is nominal, since the kit states
  none. DRC has not run the density rules, and the SRAMs are the kit's black
  boxes in DRC and LVS.
- Four mutants survive the sign-off draws (2, 7, 21 and 98), and none is
  proved equivalent by a tool. Each has an assertion of its invariant, and
  `make prove` proves the assertions and the steps of their arguments without
  bound, except two facts that are taken from the code: that the stripe flag
  of mutant 2 equals the design's at the two beats where it is read, which
  follows from counting, and that the projection's line-start flag reaches
  nothing in the disparity unit but the column restart and the parameter
  copies.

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
configurations with the project's own checks; pass `SIGNOFF_FLAGS=--record`
or `--release`; 109 minutes at 8 threads at commit 6d0bdba, where every stage ran again on an unchanged layout), and `make model` (the Murphi models, outside CI; needs the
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
