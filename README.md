# Lobatse-DIBR

Lobatse-DIBR renders the second view of a 3D TV frame-rate converter. It takes
each interpolated frame from the upconverter at four 24-bit pixels per clock,
projects the depth maps of the two source frames onto it, converts depth to
disparity, splats every pixel into the second view with a z-test and fills the
disocclusions with a depth-weighted filter. It is one flat block in sky130hd
with 13 SRAM macros, clocked at 104 MHz at the slow corner (ss, 1.60 V, 100 C).

![Routed layout, run R03](runs/pictures/r03_final.png)

## Targets and results

The table below gives each target of the specification against the figure
measured by the sign-off command in run R03 (commit 45eacf2, whole sign-off of
the routed layout), unless another run is named. R03's verdict was SIGNOFF
FAIL on two constraint items (scan port delays lost to an unsupported query)
and on the missing figure record; the following commit mends the constraints,
and run R04 repeats the whole sign-off with the record. See `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 9.615 ns at ss with OCV, slack >= 0 | +0.252 ns | R03 |
| Hold | slack >= 0 at every corner | +0.117 ns (ff) | R03 |
| Shift mode | 40 ns, slack >= 0 | setup +13.25 ns, hold +0.117 ns | R03 |
| Throughput | >= 2.8 pixels per clock | 3.86 | R03 (bench workload) |
| Synthesized cells | 85,000 planned, at most 169,500 | 62,018 (LANES 4) | R03 |
| Die area | under 7 mm2 | 6.864 mm2 | R03 |
| Die aspect | at most 1.5 | 1.418 | R03 |
| Utilization | 56% at placement | 55.9% at placement, 56.4% final | R03 |
| Routing layers | met1 to met5, grid on met4 and met5 | met1 to met5, 0 router violations | R03 |
| Static IR drop | 3% per rail | 0.12% (2.2 mV), estimate | R03 |
| Power | no limit (plan estimate 197 mW) | 247 mW at the workload, estimate | R03 |
| DRC and LVS | clean | clean (SRAMs as the kit's black boxes) | R03 |
| Kit update ECO | no banned cell, at most 8% of cells changed | not started; 185 banned instances (0.22%) in R03 | R03 |

Figures that involve the SRAMs rest on their typical-only Liberty and are
estimates.

## Status

Closed:
- Specification, interface, integration notes, review table and verification
  record (`doc/`).
- Murphi models of the splat bank pipeline and the line handoff (`formal/`).
- Complete RTL at full size (`rtl/`), reference model (`model/`) and the
  self-checking top-level testbench (`tb/dibr_tb.sv`, eleven runs): bench,
  coverage (99.7% of lines, 98.7% of branches), mutants and gate-level
  simulation pass in the sign-off command.
- Constraints by mode (`constraints/`), and the flow from synthesis through
  scan stitching, clock trees, routing and GDS (`flow/`, about 4 minutes).
- The project's own checks: equivalence of the final netlist with the RTL,
  four-state reset check, scan shift through all 16 chains, floorplan check,
  and the banned-cell and timing report under the kit update
  (`scripts/`, `tools/checks.mk`). The block is flat, so no hierarchy timing
  check is needed.
- The kit update's banned cells and raised RC rules (`scripts/kit_update.tcl`).

Open:
- The whole sign-off with the constraint fix and the figure record (R04).
- Four antenna violations on SRAM address pins that the flow's own check finds
  with a nominal gate area on the SRAM inputs; the sign-off command's antenna
  check does not see them, because the kit's SRAM LEF states no gate area.
- 45 global-route edges over adjusted capacity (none over real tracks) at the
  mouths of the z-buffer channels; detailed routing is clean.
- The kit-update ECO and the hand-off views.

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks, the flow at full size through
detailed routing, the floorplan check, the early sign-off on the placed
design, the equivalence, reset and scan checks, and the sign-off command's
layout and slack checks on the routed design. Other targets: `make gds`,
`make checks`, `make kit-update-report`, `make signoff` (the whole sign-off,
about 30 minutes and 15 GB), and `make model` (the Murphi models, outside CI;
needs the `rumur` package).

## Tools

The sign-off command `signoff` (1.6d) is required: it is the project's
sign-off, and only its SIGNOFF PASS signs the block off. The flow also needs a
synthesis tool, a place-and-route tool, a simulator and an equivalence
checker; `tools/README.rst` names them with their versions and the step each
one runs. OpenROAD draws the layout pictures and KLayout merges the GDS.
