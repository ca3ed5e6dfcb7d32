# Lobatse-DIBR

Lobatse-DIBR renders the second view of a 3D TV frame-rate converter. It takes
each interpolated frame from the upconverter at four 24-bit pixels per clock,
projects the depth maps of the two source frames onto it, converts depth to
disparity, splats every pixel into the second view with a z-test and fills the
disocclusions with a depth-weighted filter. It is one flat block in sky130hd
with 13 SRAM macros, clocked at 104 MHz at the slow corner (ss, 1.60 V, 100 C).

![Routed layout of the frozen database, run R06](runs/pictures/r06_final.png)

## Targets and results

The block comes as two databases with the same outline, pins and macros. The
frozen database is the routed layout of the RTL freeze on the kit as
installed. The ECO database is that layout after the kit-update ECO, on the
updated kit. The table below gives each target of the specification against
the figures that the sign-off command measured: run R06 for the frozen
database (commit 925d6a3, rebuilt from an empty build folder, SIGNOFF PASS
with --record) and run R07 for the ECO database (commit c466f13, release run, SIGNOFF PASS on the updated kit).
See `runs/` for every run.

| Target | Specification | Frozen (R06) | ECO (R07) |
|---|---|---|---|
| Core clock, setup | 9.615 ns at ss with 5% OCV, slack >= 0 | +0.507 ns | +0.225 ns (raised RC) |
| Hold | slack >= 0 at every corner | +0.044 ns (ff) | +0.032 ns (ff, raised RC) |
| Setup margin for the kit update | frozen slack >= 0.42 ns (section 10.7) | +0.507 ns | n/a |
| Throughput | >= 2.8 pixels per clock | 3.91 (workload run) | same RTL |
| Synthesized cells | 85,000 planned, at most 169,500 | 63,301 (LANES 4) | same netlist |
| Placed standard cells | no limit | 89,208 | 91,510 |
| Die area | under 7 mm2 | 6.864 mm2 (3,120 x 2,200 um) | unchanged |
| Die aspect | at most 1.5 | 1.418 | unchanged |
| Utilization | 56% at placement | 56.9% final (placed cells) | 57.1% final (placed cells) |
| Routing layers | signals met1 to met5, grid on met4 and met5 | as required, 0 router violations | as required, 0 router violations |
| Static IR drop | 3% per rail | 0.12% (2.19 mV), estimate | 0.12% (2.19 mV), estimate |
| Power | no limit (plan estimate 197 mW) | 256.6 mW at the workload, estimate | 261.7 mW, estimate |
| DRC, LVS, antennas | clean | clean (SRAMs as the kit's black boxes) | clean (SRAMs as the kit's black boxes) |
| Banned cells of the kit update | none in the ECO database | 2,490 (2.79%), replaced by the ECO | 0 |
| ECO changes | at most 8% of standard cells, no macro or pin moved | n/a | 6.09% (2,302 added, 3,089 resized, 38 moved), 0 macros, 0 pins |
| Coverage | 90% lines and branches | 99.67% / 98.70% | same RTL |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | same RTL |

Figures that involve the SRAMs rest on their typical-only Liberty and are
estimates. The ECO figures are timed with the kit update's raised
capacitance.

## RTL freeze

The RTL is frozen at commit 7a9028f, its last change, and the frozen
database is the one that make builds from commit 925d6a3 (R06). The freeze
of commit 6783109 was lifted for review findings: the reset synchronizers and
their timing (DR-22), the fold of equal columns in the splat engine for
receding surfaces (DR-23, DR-24), the text findings DR-25 to DR-30, and
assertions behind the surviving mutants. Between 7a9028f and 925d6a3 only the
testbench, the checks and the layout settings changed: the repair margins
were raised to 0.55 ns of setup and 45% of slew, because the sign-off
command's extraction reads more capacitance than the router's on some long
nets (Block Specification, section 10.7).

## Release

Release 1.0 is commit c466f13. Both sign-off configurations passed
`signoff run --release` in a clean clone, with both databases built there by
make from an empty build folder (at 925d6a3 and 351b6f1, whose layout
inputs c466f13 keeps, so make found them up to date): the frozen
configuration with SIGNOFF PASS (30 checks, the R06 layout, its record
check within 2% of R06) and the ECO configuration with
SIGNOFF PASS (32 checks, R07). No item stands in `signoff/pending`. Commits
after c466f13 change only documents and run records.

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
- The frozen database: whole sign-off from an empty build folder, SIGNOFF PASS
  (R06), with the project's own checks passing, and the release run at
  commit c466f13, SIGNOFF PASS.
- The kit-update ECO: banned cells and raised rules derived from the kit,
  ECO stage, counts and sign-off configuration (`flow/eco.tcl`,
  `scripts/kit_update.tcl`, `scripts/eco_counts.tcl`, `signoff/dibr_eco.toml`).
  The ECO database (R07) passes the release run of its configuration
  at commit c466f13 (SIGNOFF PASS, 32 checks), with 0 banned instances, no
  macro or pin moved and 6.09% of the standard cells changed.
- Hand-off views of both databases (`make handoff`), with the ECO database's
  LEF and Liberty models committed in `views/generated/`.

Open:
- Clock skew by sign-off is 0.728 ns on the frozen database (R05: 0.596 ns)
  and 0.794 ns on the ECO database. The clocks check passes. The tree
  builder's own estimate did not rise, so the rise comes from routed clock
  wires, and it was not traced further (R06 record, section 4).
- The flow's final timing uses the router's extraction, which reads up to
  1.7 times less capacitance than the sign-off command's on a few long nets.
  Raised repair margins cover the gap (Block Specification, section 10.7);
  no repair runs on sign-off's own extraction.
- Hold at ff is +0.044 ns (frozen) and +0.032 ns (ECO), on a scan data
  input in the functional mode.
- The ECO's routed repair shifts 38 unchanged cells by its own
  legalisation. They are counted as changes, but not every unchanged cell
  keeps its place.
- Global routing ends with 705 gcell edges over their adjusted capacity in
  R06 (R05: 332), not investigated; detailed routing is clean.
- The kit-update terms L_rc over the 50 worst endpoints and L_swap were not
  measured on R06; the frozen slack of +0.507 ns meets the lower bound of
  0.42 ns that section 10.7 derives.
- The model comparison leaves out the scan and reset ports, and its failure
  on a missing arc has not been forced. The hand-off GDS copy gets no DRC or
  LVS of its own.
- The SRAM input gate area of 0.06 um2 is nominal, since the kit states
  none. DRC has not run the density rules, and the SRAMs are the kit's black
  boxes in DRC and LVS.
- Four mutants survive the sign-off draws (2, 7, 21 and 99). Each has an
  assertion of its invariant, and none is proved equivalent by a tool.

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage) beside the flow at full size through the final stage,
then the floorplan check, the early sign-off on the placed design, the
equivalence, reset and scan checks, the sign-off command's placement, macro,
grid, routing and slack checks on the routed design, and beside them the
kit-update ECO with its counts and the ECO configuration's frozen and slack
checks. Other targets: `make gds`, `make eco`, `make eco-counts`,
`make handoff` (views of both databases into `build/handoff/`),
`make handoff-views`, `make unit`, `make checks`, `make kit-update-report`,
`make signoff` (both databases to GDS and both sign-off configurations with
the project's own checks, about two and a half hours at 8 threads and 30 GB; pass
`SIGNOFF_FLAGS=--record` or `--release`), and `make model` (the Murphi
models, outside CI; needs the `rumur` package).

## Tools

The sign-off command `signoff` (1.6d) is required: it is the project's
sign-off, and only its SIGNOFF PASS signs the block off. The flow also needs a
synthesis tool, a place-and-route tool, a simulator and an equivalence
checker; `tools/README.rst` names them with their versions and the step each
one runs. OpenROAD draws the layout pictures and KLayout merges the GDS.
