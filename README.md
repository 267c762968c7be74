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

**Release 1.0** is declared at commit c2c3bbc, from run rel3 ([runs/rel3.rst](runs/rel3.rst)). Its RTL has the two
interface bugs that commit f80b014 mends (a reply fitted from an earlier reply's window beats after a core reset or
a malformed descriptor, and two ring packets sent back to back).

**The base revision of the current RTL (f80b014) is signed off; its ECO revision is not yet.** Run rel6 lays out
f80b014 ([runs/rel6.rst](runs/rel6.rst)). Its third base, laid out with the scripts of commit c669d6e, gives
SIGNOFF PASS (28 checks): setup +0.038 ns at ss, hold +0.032 ns, and every other check of sign-off. The project's
clock check fails on it: insertion 3.816 ns against 3.5 ns and skew 0.923 ns against 0.7 ns (see the open items).
How it got there:

- The first base (scripts of 5ddb6fd) failed sign-off on setup alone: -0.091 ns at two endpoints of lane 3, with
  the other 27 checks passing. The route of the last settle round's changes had not been timed.
- 2d78c48 gives the flow's extraction the kit's cut resistances, so that it reads a layout as sign-off does, and
  ends the settle rounds (now up to four) at the first routed result that meets. The second base still read
  -0.103 ns on sign-off's parasitics: after each round's route, the path from `point_weight[2]`, a register
  1,200 um from its logic, read 0.06 to 0.10 ns worse than the round's estimate.
- c669d6e buffers the long output wire of each register that starts a failing setup path; the third base then met.

| target (specification) | base of f80b014 (rel6, c669d6e) | status |
|---|---|---|
| testbench, throughput, coverage, mutants | 16 of 16 items, 397 cycles a reply, coverage and mutants pass | met |
| gate-level runs, equivalence, RTL against final netlist | 24 of 24, 6 of 6, pass | met |
| size, at most 525,000 logic cells | 173,515 | met |
| setup at ss (12.195 ns, 0.37 ns uncertainty, 5% OCV, extracted) | +0.038 ns | met |
| hold at every corner, both modes | +0.032 ns | met |
| transitions, capacitance, clock slew, constraints | pass (electrical 19 of 19, clocks 16 of 16, sdc 23 of 23) | met |
| DRC, LVS, routing, antennas | pass (density not checked) | met |
| power, IR drop within 3% | 181.39 mW, 0.59% (9.37 mV) on VDD | met |
| four-state run, scan shift, hold buffers, placement, npc.2 pairs | pass (0.07% hold-buffer area, 46.9% starting utilization) | met |
| clock insertion at most 3.5 ns, skew at most 0.7 ns (extracted, ss) | 3.816 ns (mean 3.338), skew 0.923 ns | missed |

Figures: `signoff run -j 7 --record signoff/toa_engine.toml` and `make checks` on run rel6's third base, in a
clone moved to c669d6e whose detailed route was kept from 5ddb6fd, since no later commit changes what that stage
runs (runs/rel6.rst). The ECO revision of f80b014, its sign-off under its own limits file (60 ps
of hold uncertainty and a 1.0 ns transition limit on every clock, commit 4cac57a), the hand-off views and
`signoff run --release` are still to run; no release is declared on f80b014.

Run rel5 ([runs/rel5.rst](runs/rel5.rst)) was one uninterrupted `make signoff` from a clean checkout of commit
2054d3f (started 21:12 UTC on 2026-12-26; 12 threads for the base's stages, 8 for the ECO's, sign-off at 6 and 12
cores). Both revisions passed sign-off within that run: SIGNOFF PASS on `final.odb` (28 checks) and on `eco.odb`
(29 checks, with the base limits file and the stepping's figures set in the ECO constraints). `signoff run
--release` passed on the same base layout; it was not run on the ECO revision, so no release was declared on rel5.
The project's clock check fails on insertion (3.540 ns against 3.5 ns), so that design was not signed off at every
target either.

- Base revision (`final.odb`): SIGNOFF PASS: setup +0.077 ns at ss, hold +0.029 ns, no transition or capacitance
  miss, DRC, LVS, routing, antennas, the RTL comparison, equivalence, the gate-level runs, power (180.5 mW) and IR
  drop (0.58%). The layout is rel4's bit for bit. Of the project's own checks (run on rel4's identical layout), the
  clock check fails on insertion: 3.540 ns against 3.5 ns (skew 0.654 ns, met).
- ECO revision (`eco.odb`): 391 of 210,468 instances touched (0.19%), longest move 7.78 um, 5 hold buffers
  (50.0 um2). Sign-off's electrical check passes at the 1.0 ns bar (rel4's open net now carries the repeaters of
  8990025); SIGNOFF PASS: setup +0.061 ns, hold with 60 ps +0.013 ns, antenna, frozen table, RTL, LVS, DRC,
  routing, power (180.7 mW) and IR pass. The project's own checks of rel5 were still running when this was written.

Run rel4 before it ([runs/rel4.rst](runs/rel4.rst)) left the ECO open on one net at 1.067 ns and both revisions failing
only on stale open-items rows; rel4's base layout passed sign-off after the run.

Since rel4's commit: 8990025 gives the nets of cells whose resize the ECO's move limit undoes repeaters along their
routes. Trial t5 ran rel3's ECO again with it ([runs/restored_nets.rst](runs/restored_nets.rst)): sign-off's
electrical, slack and antenna checks found no miss (setup +0.069 ns, hold +0.013 ns with 60 ps, 0.19% touched),
and the ECO's open-items rows are removed; run rel5 carried it through a release run. The clock's last 40 ps
stay open: [runs/clock_layers.rst](runs/clock_layers.rst) traces the latest clock pins, records a global-route
trial with the clock on met5, about 0.29 ns earlier, which the requirements' layer rule (signals on met1 to met4)
rules out, nine tree-stage variants of which none gains the 40 ps, and a probe of the trunk's wire width on
sign-off's extraction that does not settle it either way.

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
project's own scripts; on rel4 every check of both revisions passed but the clock check, which fails on the insertion
above (base 3.540 ns; the ECO keeps the tree and reads 3.546 ns). Every open item
stands in [signoff/pending](signoff/pending) with its figure. Figures on the SRAM rest on its typical-only timing
view and are estimates.

**RTL freeze** is declared at commit b35b479, with coverage at 100% of lines and 99.8% of branches in CI
(`make ci`). From there on an RTL change needs a reason from a report, a review or a failing test, written in its
commit message. Three changes followed, each for setup paths that a run showed, with ports and cycle counts
unchanged: 9985e76 registers the residual unit's datapath selects a cycle early, one copy per slice, ff89c58 does
the same for the fit lane's shared multiplier operand selects, and 3bcf84e registers the lanes' clock-gate enables,
the solve start and the model multiplier's selects from their next-state terms (assertions, an induction proof and a
cycle-exact comparison show them equal to the old signals). A fourth change mends two interface bugs that failing
tests showed: capture matches a window beat only against descriptors transferred no later than the beat and takes
and drops beats while it holds no descriptor, with two detector rules under Window stream in the interface, and the
ring node leaves a cycle between two packets passed on back to back.

![Final layout of run rel6's signed-off base (f80b014, c669d6e): the SRAM rows along the south and north edges, signal and clock wires between them](runs/rel6_routed.png)

The table gives each target of the specification with both revisions' figures from run rel4 (RTL before f80b014;
commit 27ada5d,
`make signoff`: `signoff run -j 6 --record` on `final.odb` and `signoff run -j 12 --record` on `eco.odb`, then
`make checks` and `make checks-eco`; runs/rel4.rst). The base layout passes sign-off with main's open items (see Status); the ECO revision is not signed off.

| target (specification) | base (rel4) | ECO (rel4) | status | run |
|---|---|---|---|---|
| throughput, at most 400 cycles a reply | 397 (`bench_cycles_per_reply`) | same RTL | met | rel4 sign-off |
| testbench, twelve runs from the specification | 16 of 16 items | 16 of 16 items | met | rel4 sign-offs |
| coverage, 90% of lines and of branches | passes (1 of 877 points left out, with its reason) | passes | met | same |
| mutants, 85% of 30 and 70% of 20 | passes, two survivors explained below | passes | met | same |
| gate-level runs on the synthesized and final netlists | 24 of 24 | 24 of 24 | met | same |
| equivalence, synthesized against final netlist | 6 of 6 | 6 of 6, and ECO against base | met | same |
| equivalence, RTL against final netlist | passes | passes | met | same |
| four-state run, no unknown control output after reset | passes on the RTL through a Yosys `read_slang` conversion (13,900 samples, 0 failures) | same RTL | met | rel4, `scripts/xprop.py` |
| scan shift through every chain of the final netlist | passes (nine chains, 3,608 shift cycles) | not run | met | rel4, `scripts/scan_shift.py` |
| size, at most 525,000 logic cells (plan about 175,000) | 173,517 (buffers and ties aside) | 173,517 | met | rel4 sign-offs |
| starting utilization 46% | 46.8%, placement check passes | placement passes | met | rel4, `scripts/check_placement.tcl` |
| constraints (`sdc`, `constrained`, `exceptions`) | pass | pass | met | rel4 sign-offs |
| setup at ss, 12.195 ns, 0.37 ns, 5% OCV (extracted) | +0.077 ns | +0.050 ns | met | rel4 sign-offs |
| hold at every corner (extracted; ECO with 60 ps uncertainty) | met in both modes at every corner (+0.029 ns), shift removal included | met in both modes at every corner (+0.013 ns) | met | same |
| maximum transition 1.5 ns (ECO 1.0 ns) and capacitance, extracted | met at every corner in both modes (worst SRAM output 14.3 fF at tt against 27.56 fF) | 7 pins at up to 1.067 ns at ss (one net), none at tt and ff; capacitance met | missed (ECO) | same |
| clock insertion at most 3.5 ns, skew at most 0.7 ns (extracted, ss) | 3.540 ns (mean 3.313), skew 0.654 ns | the tree is frozen: 3.546 ns, skew 0.669 ns | missed (insertion) | rel4, `scripts/check_clock.tcl` |
| clock slew at tt at most 150 ps, port-register skew | pass (118.5 ps; 0.409 ns at ss) | pass (118.2 ps; 0.420 ns at ss) | met | rel4 sign-offs |
| hold buffers under 8% of cell area | 0.06% in `final.odb` (120 buffers, 1,201 um2) | 5 ECO hold buffers, 50.0 um2 | met | rel4, `scripts/check_hold_area.tcl` and `scripts/check_eco.tcl` |
| ECO: at most 4% of instances touched, moves of at most 10 um | | 383 of 210,468 (0.18%), largest move 7.78 um; sign-off's frozen table passes | met | rel4, `scripts/check_eco.tcl` |
| global route without overflow | 0 after the first route; the repair rounds' small overflows cleared by the detailed router | | met | rel4 |
| routing (no marker, open or short), LVS | pass | pass | met | rel4 sign-offs |
| antennas | pass | no net over a rule (the check fails only on its stale open-items row) | met | rel4 sign-offs |
| DRC | pass (density not checked) | pass (density not checked) | met | rel4 sign-offs |
| power and static IR drop within 3% per rail | power passes (180.5 mW); drop 0.58% (9.31 mV) | power passes (180.7 mW); drop 0.58% (9.32 mV) | met | rel4 sign-offs |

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
transition ECO on the routed base (flow/eco.tcl, sign-off configuration `signoff/toa_engine_eco.toml` with the
stepping's limits in `signoff/toa_engine_eco.limits.toml`: 60 ps of hold uncertainty and a 1.0 ns transition), and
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
| `scripts/` | the placement, clock, hold-buffer, ECO and npc.2 pair checks, the scan shift and four-state simulations, the congestion map, the GDS picture and the power-source list |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs and the records of runs that decided something |
