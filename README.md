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
**SIGNOFF PASS** on the kit as installed. The kit-update ECO has not started,
so the job as a whole is not done. See `runs/` for every run.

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

The RTL is frozen at commit 6783109, the last commit that changed `rtl/`.
From there an RTL change needs a reason from a report, a review or a failing
test.

## Status

Closed:
- Specification, interface, integration notes, review table and verification
  record (`doc/`).
- Murphi models of the splat bank pipeline and the line handoff (`formal/`).
- Complete RTL at full size (`rtl/`), reference model (`model/`) and the
  self-checking top-level testbench (`tb/dibr_tb.sv`, eleven runs): bench,
  coverage (99.7% of lines, 98.7% of branches), mutants (26 of 30 and 19 of
  20, five survivors argued in the Verification Record) and gate-level
  simulation pass in the sign-off command.
- Constraints by mode (`constraints/`) and the flow from synthesis through
  scan stitching (16 chains), clock trees, routing and the merged GDS
  (`flow/`, about 4 minutes).
- The whole sign-off in both modes at all three corners: SIGNOFF PASS (R05).
- The project's own checks: equivalence of the final netlist with the RTL,
  four-state reset check, scan shift through all 16 chains, floorplan check
  with utilization, and the banned-cell and timing report under the kit
  update (`scripts/`, `tools/checks.mk`). The block is flat, so no hierarchy
  timing check is needed.
- The kit update's banned cells and raised RC rules (`scripts/kit_update.tcl`).

Open:
- The kit-update ECO, its sign-off configuration and the hand-off views (GDS,
  LEF, Liberty, netlist, SPEF, SDC from both databases).
- Global routing ends with about 330 gcell edges one track over their
  adjusted capacity (none over real tracks) at the mouths of the z-buffer
  channels; detailed routing is clean.
- The SRAM input gate area of 0.06 um2 is nominal, since the kit states none.
- DRC has not run the density rules.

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
