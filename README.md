# Awka-TOA: TOA refinement engine

`toa_engine` refines the arrival time of each Mode S or Mode A/C reply found by the pulse detector. It upsamples
the sixteen-sample window around every pulse's leading edge by eight and fits one delay and one amplitude to all
pulses of a reply by weighted least squares over four iterations, lowering the weight of pulses that carry a
reflected path. Each reply returns two 64-bit result beats with the time to 1/64 sample, the amplitude, a quality
figure and the multipath flag. The block is one flat sky130hd level at 82 MHz with four fit lanes and seven
512x32 SRAMs, configured over a 10 MHz register ring.

The specification is in [doc/spec.rst](doc/spec.rst), the ports, fields and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**, and release 1.0 has not been declared: no run yet has been one uninterrupted
`make signoff` from a clean checkout. The newest figures come from run rel2 ([runs/rel2.rst](runs/rel2.rst)), which
started as the release run at commit a8528d5 (12 flow threads), stopped 52 minutes in on a global-route report that
the router had not written, and was resumed in the same clone at 88a1ecf, with later scripts pulled in during the
run (133fb37 for the post-route stage; 28911fc for the ECO). Run rel1 ([runs/rel1.rst](runs/rel1.rst), ff8555e
resumed at 6cb2e71) is the one before it.

On rel2's base revision sign-off passes 25 checks, among them setup (+0.077 ns at ss; rel1 -0.013 ns), hold
(+0.029 ns), DRC (the npc.2 marker of rel1 is gone: `and2_0` is now padded like `conb_1`), LVS, routing, antennas,
the RTL comparison, equivalence, the gate-level runs, power (180.6 mW) and IR drop. Its verdict is FAIL: the slack
and DRC items fail only because their rows in [signoff/pending](signoff/pending) had nothing left to hold (the rows
are now removed), and electrical is open on one net at 1.524 ns against 1.5 ns (10 pins: an `o21ai_4` with eight
antenna diodes, which `repair_design` leaves alone) and on two SRAM data outputs over the SDC's 27.56 fF (90.4 and
64.0 fF), whose nets the router took 456 um and 355 um round to capture registers 14 um away. The clock's insertion
on sign-off's extraction is the item still open in the clock class: rel2 reads 3.541 ns against 3.5 ns with 0.666 ns
of skew (`scripts/check_clock.tcl`; rel1 3.527 and 0.641 ns), with the same tree as rel1 (3.471 ns and 0.556 ns at
the tree stage). A tree with four inverters at the
trunk's last stage (commit 67ab1c0, branch `clock-trunk-four`) read 85 ps less at a first global route and has not
been routed in detail.

rel1's transition and ECO setup misses came from repair steps that timed the nets they changed on placement
estimates and never timed their routed result. A settle step now extracts each routed repair, times it on its own
routes and repairs once more ([runs/settle.rst](runs/settle.rst)): tried on rel1's databases it cleared the base's
45 slew pins and took the ECO from -0.517 ns and 64 pins over 1.0 ns to -0.008 ns and 12 pins (timing checks of
sign-off only).

rel2's ECO revision (stages at 28911fc, run outside make) touched 1,042 of 210,466 instances (0.50%), moved no cell more
than 9.62 um and added 2 hold buffers (20.0 um2); `scripts/check_eco.tcl` passes. Only sign-off's timing checks
were run on it: setup is met (+0.006 ns), hold with 60 ps misses by 9.5 ps at ff on four scan paths, and 243 pins are
over the 1.0 ns bar at ss (worst 6.08 ns), after a settle repair at a 20% margin changed 645 cells and routed them
again untimed; rel1's ECO with the settle step at 10% read 12 pins (runs/settle.rst), and the margin is back at 10%.
`make handoff` was not run on rel2; [doc/integration.rst](doc/integration.rst) gives run r8's figures.

Since r1 the flow and RTL have changed at each cause. Synthesis keeps register names, so that the synthesized
netlist passes the RTL comparison. The residual unit and the lanes register their selects, clock-gate enables and
solve start a cycle early. The clock tree clones each clock gate per group of registers under a paired trunk and
an H-tree ([runs/clock_plan.rst](runs/clock_plan.rst)). Every SRAM input is buffered at its pin, the 64 result
registers are held at their pins during placement, global routing repairs on its own parasitics and places antenna
diodes, a net that a diode does not repair is lifted two layers, and a post-route stage repairs the routed database.
The post-route stage and the ECO then time their routed results on the kit's extraction and repair once more where
they miss (the settle step). A route that the router stops (DRT-1231) starts again in a new session; rel2's
post-route and ECO routes did so and converged. `conb_1` and `and2_0` get a site of padding at every legalization,
which `scripts/npc_pairs.py` checks against the kit's cell layouts. `make checks` and `make checks-eco` run the
project's own scripts; on rel2 every base check passed but the clock check, which fails on the insertion above
(3.541 ns). Every open item
stands in [signoff/pending](signoff/pending) with its figure. Figures on the SRAM rest on its typical-only timing
view and are estimates.

**RTL freeze** is declared at commit b35b479, with coverage at 100% of lines and 99.8% of branches in CI
(`make ci`). From there on an RTL change needs a reason from a report, a review or a failing test, written in its
commit message. Three changes followed, each for setup paths that a run showed, with ports and cycle counts
unchanged: 9985e76 registers the residual unit's datapath selects a cycle early, one copy per slice, ff89c58 does
the same for the fit lane's shared multiplier operand selects, and 3bcf84e registers the lanes' clock-gate enables,
the solve start and the model multiplier's selects from their next-state terms (assertions, an induction proof and a
cycle-exact comparison show them equal to the old signals).

![Final layout of run rel2: the SRAM rows along the south and north edges, signal and clock wires between them](runs/rel2_routed.png)

The table gives each target of the specification with the base revision's figures from run rel2 (layout at
88a1ecf, post-route stage at 133fb37; `signoff run -j 6 --record` on `final.odb`; runs/rel2.rst) and the ECO
revision's from rel2's ECO where sign-off's checks were run on it (ECO stages at 28911fc, run outside make with the
Makefile's commands; `signoff run --only slack,electrical,parasitics,corners,frozen,goals,equiv,antenna`), else from run rel1 (ff8555e resumed at 6cb2e71;
runs/rel1.rst), as each cell says. Neither revision is signed off.

| target (specification) | base (rel2) | ECO | status | run |
|---|---|---|---|---|
| throughput, at most 400 cycles a reply | 397 (`bench_cycles_per_reply`) | same RTL | met | rel2 sign-off |
| testbench, twelve runs from the specification | 16 of 16 items | same RTL; 16 of 16 in rel1 | met | rel2 sign-off, rel1 ECO sign-off |
| coverage, 90% of lines and of branches | passes (1 of 877 points left out, with its reason) | passes (rel1) | met | same |
| mutants, 85% of 30 and 70% of 20 | passes, two survivors explained below | passes (rel1) | met | same |
| gate-level runs on the synthesized and final netlists | 24 of 24 | 24 of 24 (rel1) | met | same |
| equivalence, synthesized against final netlist | 6 of 6 | 6 of 6 (rel2), and ECO against base | met | rel2 sign-offs |
| equivalence, RTL against final netlist | passes | passes (rel1) | met | rel2 sign-off, rel1 ECO sign-off |
| four-state run, no unknown control output after reset | passes on the RTL through a Yosys `read_slang` conversion (13,900 samples, 0 failures) | same RTL | met | rel2, `scripts/xprop.py` |
| scan shift through every chain of the final netlist | passes (nine chains, 3,608 shift cycles) | not run | met | rel2, `scripts/scan_shift.py` |
| size, at most 525,000 logic cells (plan about 175,000) | 173,517 | 173,517 | met | rel2 |
| starting utilization 46% | 46.8% | placement passes (rel1) | met | rel2, `scripts/check_placement.tcl` |
| constraints (`sdc`, `constrained`, `exceptions`) | pass | pass (rel1) | met | rel2 sign-off, rel1 ECO sign-off |
| setup at ss, 12.195 ns, 0.37 ns, 5% OCV (extracted) | +0.077 ns (rel1 -0.013 ns) | +0.006 ns (rel1 -0.517 ns) | met (base), met (ECO, timing checks only) | rel2 sign-offs |
| hold at every corner (extracted; ECO with 60 ps uncertainty) | met in both modes at every corner (worst +0.029 ns), shift removal included | missed by 9.5 ps at ff with 60 ps, 4 endpoints on scan paths, both modes (rel1 met) | met (base), missed (ECO) | same |
| maximum transition 1.5 ns (ECO 1.0 ns) and capacitance, extracted | 10 pins of one net at 1.524 ns at ss; 2 SRAM data outputs over the SDC's 27.56 fF (90.4 and 64.0 fF) and that net's driver (140.4 fF, limit 137.3) | 243 pins over 1.0 ns at ss (worst 6.08 ns), 78 at tt, 43 at ff; 6 pins over capacitance at ss (rel1 64 pins at up to 2.72 ns) | missed | same |
| clock insertion at most 3.5 ns, skew at most 0.7 ns (extracted, ss) | 3.541 ns (mean 3.310), skew 0.666 ns | not run on rel2 (tree frozen; rel1 3.540 ns, skew 0.644 ns) | missed (insertion) | rel2, `scripts/check_clock.tcl` |
| clock slew at tt at most 150 ps, port-register skew | pass | pass (rel1) | met | rel2 sign-off, rel1 ECO sign-off |
| hold buffers under 8% of cell area | 0.06% in `final.odb` (120 buffers, 1,201 um2) | 2 ECO hold buffers, 20.0 um2 | met | rel2, `scripts/check_hold_area.tcl` and `scripts/check_eco.tcl` |
| ECO: at most 4% of instances touched, moves of at most 10 um | | 1,042 of 210,466 (0.50%), largest move 9.62 um (sign-off's frozen table passes and counts 1,079 cells touched) | met | rel2, `scripts/check_eco.tcl` |
| global route without overflow | 0 after the first route; 7 and 8 after the two repair rounds' incremental routes, cleared by the detailed router | | met | rel2 |
| routing (no marker, open or short), LVS | pass | pass (rel1) | met | rel2 sign-off, rel1 ECO sign-off |
| antennas | pass | pass (rel2) | met | rel2 sign-offs |
| DRC | pass (density not checked) | not run on rel2's ECO (rel1's ECO: the base's npc.2 marker) | met (base) | rel2 sign-off |
| power and static IR drop within 3% per rail | power passes (180.6 mW); drop 0.58% (9.31 mV) | power and IR drop pass (rel1) | met | rel2 sign-off, rel1 ECO sign-off |

The mutant draw of sign-off leaves two survivors (runs r1, r5 and r7). The ring request that is never reset is the one that the commit message of
9039a08 explains (it differs only for a ring reset within one clk period of the request). The other inverts bit 4
of the constant `i + 1` in one arm of the bit-length function that normalizes a lane's template sum
(`rtl/toa_fit_solve.sv`, `shift_template`). In sign-off's mutated netlist that arm is selected by bit 44 of the sum
(the constant is 45, and the mutant makes it 61), and bit 44 of a template sum is never set, since the sum is at most
1.65e12, below 2^41. No legal input reaches it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/toa_engine.toml` counts as signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus, KLayout, Python 3 and the sky130A kit with its SRAM macros
(`$PDK_ROOT`).

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs `signoff` on the sources, the bench, the mutants and coverage, the reference model's tests, the flow through
global placement and scan stitching, `signoff --early` on that database and the placement check. The flow stages run
one by one with `make synth`, `make place`, `make cts`, `make groute`, `make droute`, `make finish` and `make gds`,
with the trials `make cts-trial` and `make groute-trial`; `make checks` runs the project's own sign-off scripts and
`make signoff` builds the base layout, runs the ECO beside the base's sign-off, then the ECO's sign-off once the
base's has ended, and both revisions' own checks (`make checks`, `make checks-eco`). `make eco` runs the hold and
transition ECO on the routed base (flow/eco.tcl, sign-off configuration `signoff/toa_engine_eco.toml`), and
`make handoff` (or `make handoff REVISION=eco`) writes the views that chip integration needs into `build/handoff/`,
as [doc/integration.rst](doc/integration.rst) describes (see
[flow/README.rst](flow/README.rst)). Results go to `build/`, which you can link to a cache folder; a stage
reruns when the content of its inputs changes.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench (twelve runs) |
| `model/` | the bit-accurate reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages from the floorplan to the GDS |
| `scripts/` | the placement, clock, hold-buffer, ECO and npc.2 pair checks, the scan shift and four-state simulations, the congestion map and the power-source list |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs and the records of runs that decided something |
