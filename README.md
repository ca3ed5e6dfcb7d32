# Lobatse-DIBR

Lobatse-DIBR renders the second view of a 3D TV frame-rate converter. It takes
each interpolated frame from the upconverter at four 24-bit pixels per clock,
projects the depth maps of the two source frames onto it, converts depth to
disparity, splats every pixel into the second view with a z-test and fills the
disocclusions with a depth-weighted filter. It is one flat block in sky130hd
with 13 SRAM macros, clocked at 104 MHz at the slow corner (ss, 1.60 V, 100 C).

![Routed layout, run R05](runs/pictures/r05_final.png)

## Targets and results

The table below gives each target of the specification against the figure
that the sign-off command measured in run R05: the layout rebuilt from an
empty build folder at commit 3e38041 and signed off whole, with the verdict
**SIGNOFF PASS** on the kit as installed. The RTL has changed since, so these
figures are not those of the current design, and the job as a whole is not
done. See `runs/` for every run.

| Target | Specification | Measured (R05) |
|---|---|---|
| Core clock, setup | 9.615 ns at ss with 5% OCV, slack >= 0 | +0.240 ns |
| Hold | slack >= 0 at every corner | +0.120 ns (ff) |
| Shift mode | 40 ns, slack >= 0 | setup +13.23 ns, hold +0.120 ns |
| Throughput | >= 2.8 pixels per clock | 3.86 (workload run) |
| Synthesized cells | 85,000 planned, at most 169,500 | 62,018 (LANES 4) |
| Die area | under 7 mm2 | 6.864 mm2 (3,120 x 2,200 um) |
| Die aspect | at most 1.5 | 1.418 |
| Utilization | 56% at placement | 55.9% at placement, 56.4% final |
| Routing layers | signals met1 to met5, grid on met4 and met5 | as required, 0 router violations |
| Static IR drop | 3% per rail | 0.12% (2.2 mV), estimate |
| Power | no limit (plan estimate 197 mW) | 247 mW at the workload, estimate |
| DRC, LVS, antennas | clean | clean (SRAMs as the kit's black boxes) |
| Kit-update ECO | no banned cell, at most 8% of cells changed | not started; 184 banned instances (0.21%), setup +0.092 ns with the raised capacitance (flow's own timing) |

Figures that involve the SRAMs rest on their typical-only Liberty and are
estimates.

## RTL freeze

The RTL freeze of commit 6783109 was lifted for review findings: the
reset synchronizers (DR-22), the fold of equal columns (DR-23, DR-24) and
assertions behind the surviving mutants. The last RTL change is commit
7a9028f. A new freeze has not been declared, because its whole sign-off
has not run. The figures in the table above are from R05 at commit 3e38041
and do not describe the current RTL.

## Status

Closed:
- Specification, interface, integration notes, review table and verification
  record (`doc/`).
- Murphi models of the splat bank pipeline (two and three lanes) and the line
  handoff (`formal/`, `make model` passes at commit 7a9028f).
- Complete RTL at full size (`rtl/`), reference model (`model/`) and the
  self-checking top-level testbench (`tb/dibr_tb.sv`, twelve runs). lock,
  design and bench pass at commit 7a9028f with the current bench. A
  pre-freeze run there passed coverage (99.67% of lines, 98.70% of
  branches) and mutants (27 of 30 and 18 of 20).
- Cases 4 and 5 of the second review: each has a test and a fix (DR-22,
  DR-23). The receding run measures 3.91 pixels per clock at gradients
  0.2, 0.19, 0.21 and 1/9.
- The whole sign-off in both modes at all three corners: SIGNOFF PASS (R05,
  earlier RTL).

Open:
- Setup margin for the kit update. A layout of commit 7a9028f read +0.128 ns
  of setup at ss in the sign-off command's slack check, against the 0.27 ns
  that the Block Specification, section 10.7, derives. The repair margin is
  now 0.40 ns; a flow trial reached +0.407 ns (flow's own figure) and has had
  no sign-off run.
- The new RTL freeze and its whole sign-off from an empty build folder, with
  a run record (worst setup paths at ss, worst hold paths at ff, clock tree
  figures).
- A new surviving mutant (bank tail join, `rtl/dibr_splat_bank.sv`) has no
  test yet. Review findings DR-25 to DR-30 are open text changes; the
  outcome of a commit beside the post-reset resend is checked by the commit
  run but not yet stated in the specification.
- The unit testbenches (`tb/unit/`) have no make target and are run by hand.
- The kit-update ECO, its counts, its sign-off configuration and the hand-off
  views are first drafts (`flow/eco.tcl`, `scripts/eco_counts.tcl`,
  `signoff/dibr_eco.toml`, `flow/handoff.tcl`) and have not run to the end.
  CI does not call them.
- Global routing ends with gcell edges over their adjusted capacity (none
  over real tracks) at the mouths of the z-buffer channels; detailed routing
  is clean.
- The SRAM input gate area of 0.06 um2 is nominal, since the kit states none.
- DRC has not run the density rules.
- Release 1.0 has not been made. The block is not signed off on the current
  RTL.

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage) beside the flow at full size through the final stage,
then the floorplan check, the early sign-off on the placed design, the
equivalence, reset and scan checks, and the sign-off command's placement,
macro, grid, routing and slack checks on the routed design (about 13
minutes). Other targets: `make gds`, `make checks`, `make kit-update-report`,
`make signoff` (the whole sign-off, about 35 minutes and 15 GB), and
`make model` (the Murphi models, outside CI; needs the `rumur` package).

## Tools

The sign-off command `signoff` (1.6d) is required: it is the project's
sign-off, and only its SIGNOFF PASS signs the block off. The flow also needs a
synthesis tool, a place-and-route tool, a simulator and an equivalence
checker; `tools/README.rst` names them with their versions and the step each
one runs. OpenROAD draws the layout pictures and KLayout merges the GDS.
