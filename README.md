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

The design is **not signed off**, and release 1.0 has not been declared. Run rel1 ([runs/rel1.rst](runs/rel1.rst))
built both revisions with `make signoff` from a clean clone of commit ff8555e (12 flow threads, the ECO stages on 8,
each sign-off run on 6 cores). Its detailed route crashed in an antenna round, so the run was resumed in the same
clone at commit 6cb2e71, which changes only that round, and it is not the single uninterrupted run that a release
needs. From the sources to the base's GDS the stages took 2 hours 16 minutes, and the base's sign-off and the ECO
ran beside each other after it.

On the base revision sign-off passes LVS, routing, antennas, the RTL comparison, equivalence, the gate-level runs,
power, IR drop, the clock checks, and hold, recovery and removal in both modes at every corner. Its verdict is FAIL
on two items that were not listed as open: one npc.2 marker between an `and2_0` and the `o21ai_0` beside it in
lane 2, and 45 pins over the 1.5 ns transition limit at 1.628 ns, all on one net that a `buf_16` drives to one load
and 44 antenna diodes. Setup misses at ss by 13 ps on one of 38,677 endpoints (r7 -0.111 ns, r5 -0.911 ns, r1
-5.418 ns). On sign-off's extraction the clock's insertion is 3.527 ns, 27 ps over the 3.5 ns target, and its skew
of 0.641 ns is within 0.7 ns (r7 3.879 and 0.843 ns). A tree with four inverters at the trunk's last stage (commit
67ab1c0, on the branch `clock-trunk-four`) read 85 ps less at the first global route and has not been routed in
detail.

The ECO revision was built by the same run from rel1's `final.odb`: it touched 182 of 210,001 instances (0.09%),
moved no cell more than 7.78 um, and added 9 hold buffers (90.1 um2); its sign-off, run again after the first was killed
for memory, ended SIGNOFF FAIL on the base's npc.2 marker, with setup at ss missed by 0.517 ns from one net in lane
0 whose load the ECO's route raised, and 64 pins over its 1.0 ns transition bar at ss. Hold with 60 ps of
uncertainty is met at every corner in both modes, and the frozen goals pass. `make handoff` built and checked the
views of both revisions on rel1's databases with sign-off's parasitics; [doc/integration.rst](doc/integration.rst)
gives run r8's figures from the same views.

Since r1 the flow and RTL have changed at each cause. Synthesis keeps register names, so that the synthesized
netlist passes the RTL comparison. The residual unit and the lanes register their selects, clock-gate enables and
solve start a cycle early. The clock tree clones each clock gate per group of registers under a paired trunk and
an H-tree ([runs/clock_plan.rst](runs/clock_plan.rst)). Every SRAM input is buffered at its pin, the 64 result
registers are held at their pins during placement, global routing repairs on its own parasitics and places antenna
diodes, a net that a diode does not repair is lifted two layers, and a post-route stage repairs the routed database.
A route that the router stops (DRT-1231) starts again in a new session; rel1's post-route and ECO routes both did so
and converged. `make checks` and `make checks-eco` run the project's own scripts; on rel1 every base check passed but the clock
check, which fails on the insertion above. Every open item
stands in [signoff/pending](signoff/pending) with its figure. Figures on the SRAM rest on its typical-only timing
view and are estimates.

**RTL freeze** is declared at commit b35b479, with coverage at 100% of lines and 99.8% of branches in CI
(`make ci`). From there on an RTL change needs a reason from a report, a review or a failing test, written in its
commit message. Three changes followed, each for setup paths that a run showed, with ports and cycle counts
unchanged: 9985e76 registers the residual unit's datapath selects a cycle early, one copy per slice, ff89c58 does
the same for the fit lane's shared multiplier operand selects, and 3bcf84e registers the lanes' clock-gate enables,
the solve start and the model multiplier's selects from their next-state terms (assertions, an induction proof and a
cycle-exact comparison show them equal to the old signals).

![Final layout of run rel1: the SRAM rows along the south and north edges, signal and clock wires between them](runs/rel1_routed.png)

The table gives each target of the specification with both revisions' figures from run rel1 (commit ff8555e, resumed
at 6cb2e71; `signoff run -j 6 --record` on `final.odb`, and on `eco.odb` a first run killed for memory and a rerun
with `-j 10`; runs/rel1.rst). Neither revision is signed off.

| target (specification) | base (rel1) | ECO (rel1) | status | run |
|---|---|---|---|---|
| throughput, at most 400 cycles a reply | 397 (`bench_cycles_per_reply`) | same RTL | met | rel1 sign-off |
| testbench, twelve runs from the specification | 16 of 16 items | 16 of 16 items | met | rel1 sign-offs |
| coverage, 90% of lines and of branches | passes (1 of 877 points left out, with its reason) | passes | met | same |
| mutants, 85% of 30 and 70% of 20 | passes, two survivors explained below | passes | met | same |
| gate-level runs on the synthesized and final netlists | 24 of 24 | 24 of 24 | met | same |
| equivalence, synthesized against final netlist | 6 of 6 | 6 of 6, and ECO against base | met | same |
| equivalence, RTL against final netlist | passes (597 of 45,565 points on random cycles) | passes | met | same |
| four-state run, no unknown control output after reset | passes on the RTL through a Yosys `read_slang` conversion (13,900 samples, 0 failures) | same RTL | met | `scripts/xprop.py` on main's RTL |
| scan shift through every chain of the final netlist | passes (nine chains, 3,608 shift cycles) | not run | met | rel1, `scripts/scan_shift.py` |
| size, at most 525,000 logic cells (plan about 175,000) | 173,517 | 173,517 | met | rel1 |
| starting utilization 46% | 46.8% | placement passes | met | rel1, `placement` |
| constraints (`sdc`, `constrained`, `exceptions`) | pass | pass | met | rel1 sign-offs |
| setup at ss, 12.195 ns, 0.37 ns, 5% OCV (extracted) | -0.013 ns, 1 of 38,677 endpoints | -0.517 ns, 14 endpoints, all from one loaded net in lane 0 | missed | same |
| hold at every corner (extracted; ECO with 60 ps uncertainty) | met in both modes at every corner (worst +5.7 ps), shift removal included | met at every corner in both modes with 60 ps | met | same |
| maximum transition 1.5 ns (ECO 1.0 ns) and capacitance, extracted | 45 pins of one net at 1.628 ns at ss; capacitance met | 64 pins over 1.0 ns at ss (worst 2.72 ns), 7 at tt, 4 at ff; 1 pin over capacitance | missed | same |
| clock insertion at most 3.5 ns, skew at most 0.7 ns (extracted, ss) | 3.527 ns (mean 3.326), skew 0.641 ns | 3.540 ns, skew 0.644 ns (tree frozen) | missed (insertion) | rel1, `scripts/check_clock.tcl` |
| clock slew at tt at most 150 ps, port-register skew | pass | pass | met | rel1 sign-offs |
| hold buffers under 8% of cell area | 0.07% in `final.odb` (131 buffers, 1,311 um2) | 9 ECO hold buffers, 90.1 um2 | met | rel1, `scripts/check_hold_area.tcl` and `scripts/check_eco.tcl` |
| ECO: at most 4% of instances touched, moves of at most 10 um | | 182 of 210,001 (0.09%), largest move 7.78 um (sign-off's frozen goals count 188 cells touched, and pass) | met | `scripts/check_eco.tcl` in rel1 |
| global route without overflow | 0 | | met | rel1 |
| routing (no marker, open or short), LVS | pass | pass | met | rel1 sign-offs |
| antennas | pass | pass | met | same |
| DRC | 1 npc.2 marker (lane 2, `and2_0` beside `o21ai_0`); density not checked | the same marker | missed | same |
| power and static IR drop within 3% per rail | power passes (180.5 mW); drop 0.58% (9.31 mV) | power and IR drop pass | met | same |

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
| `scripts/` | the placement, clock and hold-buffer checks, the scan shift and four-state simulations, the congestion map and the power-source list |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs and the records of runs that decided something |
