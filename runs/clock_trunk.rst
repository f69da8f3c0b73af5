Clock trunk on its layers
=========================

The trunk of ``clk`` (every net from the port to the last buffer level, 2,698 nets on the tree used here) must lie on
Metal4 and Metal5 under the ``clock_trunk`` rule, at twice the minimum width and spacing. Global routing holds it
there: the trunk nets get the rule and the clock layer range Metal4-Metal5, and their guides carry only 62.6 um on
Metal2 and Metal3 of 217,993 um, all of it pin access. The detailed router did not keep to them. In the final
database of runs r5 and r6, 1,057.3 um of trunk wire lay on Metal2 and 2,822.4 um on Metal3 beyond pin access, and
``make check-trunk`` failed.

These runs took the tree and global route of trial t7a (runs/floorplan_banks.rst), copied into a build folder of
their own. The flow changes tried here are scratch forms and are not in the flow. Each ran with 4 threads, and each was
judged by ``scripts/check_clock_trunk.py`` on its database.

Cause
-----

Run k1 routed the trunk nets alone, every other net skipped, with the flow's layers (Metal2 to Metal5), on a global
route of that tree made with the flow's trunk settings and no repair. With no signal wire in the way it still left
976.6 um on Metal2 and 2,184.0 um on Metal3::

    clock trunk of clk: 2698 trunk nets (2698 judged by routed wire, 0 by global route guides), 2663 leaf nets; trunk wire 218088.2 um, 201860.6 um on Metal4 and Metal5 (Metal2 6469.3, Metal3 9758.3, Metal4 106085.8, Metal5 95774.9)
    FAIL: 976.6 um of trunk wire on Metal2, in nets such as ['clk', 'clknet_0_g_port\\[0\\].u_port.g_entry\\[10\\].entry_clock', ...]
    FAIL: 2184.0 um of trunk wire on Metal3, in nets such as ['clk', 'clknet_0_g_port\\[0\\].u_port.g_entry\\[10\\].entry_clock', ...]

So congestion is not the cause. The router reaches a pin one routing cell away from the Metal4 wire by a run on Metal2
or Metal3 rather than by a via stack. In ``clknet_0_g_port[0].u_port.g_entry[10].entry_clock`` the driver sits at x
70.9 um, the Metal4 wire at x 62.7 um in the next routing cell, and an 8.4 um run of Metal3 joins them. The wire beyond
pin access lies in 244 nets, mostly in runs of 7 to 20 um: 2,465 um on nets driven by the tree's buffers, 688 um on
clock gate outputs and 8.3 um on the port net.

Fix
---

Run k2 routed the trunk nets alone with the routing layers set to Metal4-Metal5. The router then reaches every cell pin
and the port by a via stack and puts all 219,614.9 um on Metal4 and Metal5, with no marker after three passes in 12
minutes::

    clock trunk of clk: 2698 trunk nets (2698 judged by routed wire, 0 by global route guides), 2663 leaf nets; trunk wire 219614.9 um, 219614.9 um on Metal4 and Metal5 (Metal4 115548.8, Metal5 104066.1)

One trunk net broke the antenna rule (``clknet_leaf_253_clk``, cumulative area ratio 277 on Metal4 against 200, at a
clock gate's CLK pin), so the trunk pass repairs antennas on the trunk before the signals are routed.

The trunk must then stay as it is while the rest is routed, because the router rips up and reroutes wire that is already
there. Each trunk net is therefore made special for the rest of the route: its wire is detached and kept, and its
shapes are copied as special wire, which the router does not route. The router keeps other nets only at the layer's own
spacing from special wire, so the Metal4 and Metal5 shapes are copied 0.21 um wider on every side (the rule's 0.42 um
less the layer's 0.21 um). After the route the special wire is removed and the wire attached again. Two failures came
up on the way:

- a net made special keeps its guides, which the router still reads, and it stopped on them (``[ERROR DRT-0218]
  Guide is not connected to design``), so the guides are taken off and put back afterwards;
- on a database routed before, the router crashed at its end writing access points (``Signal 11`` in
  ``odb::dbITerm::setAccessPoint`` from ``drt::io::Writer::updateDbAccessPoints``) when pins of a special net carried
  access points of the earlier route, so those pins' access points are cleared first.

Run k4 held the routed trunk of k2 (without the widening) while all 2,663 leaf nets were routed. The router reached no
marker after three passes and then crashed in the second way. Run k5, with the stage's own procedures, held the same
trunk and routed one leaf net without a marker. The trunk came out unchanged (219,614.9 um on Metal4 and Metal5) and
its guides were back in place.

Route stage
-----------

Run k3 ran a scratch route stage in which one session routed the trunk alone and then the rest. The trunk part
took 50 minutes: 13 for the route and three antenna rounds for the net above, each adding one diode. The route of the
rest then stopped at once::

    clock trunk: 2698 routed nets held
    [INFO DRT-0022]   Complete 70000 snets.
    [ERROR DRT-0218] Guide is not connected to design for net _000003_

The router reads the design at its first run in a session and keeps that copy for every later run. It still held the
other nets as special, as they had been for the trunk route, and it did not see the trunk's hold. In the second scratch
form the trunk is routed in a stage of its own (``flow/trunk_route.tcl``, ``11_trunk.odb``). The route stage holds it before
its first route, and its antenna rounds keep it held in the router's copy. The ECO stage keeps the route stage's trunk
wires, where it used to take every wire off, and holds them before its first route too.

Run k6 is that scratch trunk stage on the filled database of k3 (46 minutes)::

    clock trunk of clk: 2698 trunk nets (2698 judged by routed wire, 0 by global route guides), 2663 leaf nets; trunk wire 219705.8 um, 219705.8 um on Metal4 and Metal5 (Metal4 115647.7, Metal5 104058.1)

The antenna violation on ``clknet_leaf_253_clk`` is still there after the three rounds. That net runs 435 um on Metal4
from ``delaybuf_10_clk`` to the CLK pin of ``g_port[1].u_port.g_verdict[5].u_seq_gate.u_gate_1``, and the three diodes
went in 83 to 94 um from that pin (``ANTENNA_161`` to ``ANTENNA_163``) without curing it.

Run k7, the scratch route stage on ``11_trunk.odb``, started at 08:22 (UTC). It held the 2,698 trunk nets and began
the route of the rest. Its first pass left 33,796 markers and its second 12,241 (r2's route stage, with the trunk
routed among the signals, left 39,516 and 12,600), and it was stopped in its third pass at 09:42, with the session's time running out.

.. list-table::
   :header-rows: 1

   * - trunk wire beyond pin access
     - Metal2
     - Metal3
     - on Metal4 and Metal5
   * - r5, final database (the flow before this change)
     - 1,057.3 um
     - 2,822.4 um
     - 199,333.6 of 217,812 um
   * - k1, trunk alone on Metal2 to Metal5
     - 976.6 um
     - 2,184.0 um
     - 201,860.6 of 218,088.2 um
   * - k2, trunk alone on Metal4-Metal5
     - 0
     - 0
     - 219,614.9 of 219,614.9 um
   * - k6, the scratch trunk stage
     - 0
     - 0
     - 219,705.8 of 219,705.8 um

Trunk stage in the flow
-----------------------

The trunk stage is now part of the flow: ``flow/trunk_route.tcl`` makes ``11_trunk.odb`` from ``11_fill.odb``, and the
procedures that hold and release the trunk are in ``flow/trunk.tcl``, which the route and ECO stages share. The stage
takes every net but the trunk out of the route (guides off, special), sets the routing layers to Metal4-Metal5, routes,
checks antennas and repairs them in at most two rounds with the fillers taken out, so that a diode finds a free site
at its pin, then restores the other nets and writes the trunk wire by layer, the router's markers and the antenna
misses to ``reports/11_trunk.json``. It fails on any marker or antenna miss left on the trunk.

These trials ran on copies of release run r14's databases (c348552), with the stage scripts of the working tree,
each on a build folder of its own.

Trial k8, the trunk stage on r14's ``11_fill.odb`` (8 threads, 2.5 minutes). The first try stopped at once on
``[ERROR DRT-0509] -bottom_routing_layer is deprecated``, so the stage sets the layers by ``set_routing_layers``. The
second ended in ``double free or corruption`` after the route, where the figures' procedure deleted its wire path
iterator by hand; the procedures now make one iterator and reuse it. The third::

    trunk: 75413 nets left out of the route
    trunk: routing 2688 trunk nets on Metal4-Metal5
    [INFO DRT-0199]   Number of violations = 0.
    trunk: 0 trunk nets over the antenna rule after the route
    trunk: wire by layer (um): Metal4 116110.57999999964 Metal5 105141.65999999907
    trunk: 0 router markers, 0 trunk nets over the antenna rule after 0 rounds

All 221,252.2 um of trunk wire lies on Metal4 and Metal5, against 202,663.7 of 220,297.1 um in r14's final database.
On r14's tree no trunk net broke the antenna rule, so the stage's antenna rounds did not run in this trial. The tree
of k6 was that of trial t7a, and its database is not kept, so the cause of the miss on ``clknet_leaf_253_clk`` could
not be read off it. The diode's diffusion area (2.0154 um2 for ``sg13g2_antennanp``) lifts the cumulative ratio's limit
on every layer from 200 to over 3,200 by the technology LEF's table, so a diode that the router joins to the gate's
Metal4 wire cures a ratio of 277. That three diodes 83 to 94 um away did not cure it means that none of them was joined
to that wire below Metal5: with the routing layers at Metal4-Metal5, a diode away from the pin is reached through
Metal5, which is not in the gate's Metal4 area. k6 ran on the filled database, and its record does not say that
the fillers came out for its repair; if they stayed, fillers held the free sites next to the pin. The stage therefore
takes the fillers out before its repair, as the route stage does, so that the diode goes in beside the pin. This is reasoning from the figures of k6, not a run: the repair has not yet been
seen to cure a trunk miss.


Trial k9, the route stage (``flow/detail_route.tcl``) on k8's ``11_trunk.odb`` with the trunk held (14 threads,
26 minutes to the database). The hold made 111,741 special shapes of the 2,688 trunk nets. The router's passes ran
as in r14's route stage, where the trunk was routed among the signals::

    k9   first route: 36,842  12,730  12,040  321  62  0; antenna rounds: 57 nets, then 2, then 1, then 0
    r14  first route: 38,948  11,926  11,019   65   3  3  0; antenna rounds: 73 nets, then 2, then 0

It ended with no marker and no antenna miss, released the trunk, wrote ``12_route.odb`` and extracted it::

    trunk: 2688 held and 0 skipped nets restored
    setup_wns_ns       -0.097      (r14's route stage: -0.235)
    hold_fast_ns       -0.013      (r14: +0.017)
    router_violations  0
    antenna_nets       0

The session then stopped on ``invalid command name "a_nets"`` after its figures, before the worst paths were
written. The stage's script had been edited while the session ran (a line added above that point), and the session
reads its script as it goes, so it went on from the old offset in the new text. The flow's scripts are not edited
while a run uses them; the release run has a clone of its own.

``scripts/check_clock_trunk.py`` on k9's ``12_route.odb``::

    clock trunk of clk: 2688 trunk nets (2688 judged by routed wire, 0 by global route guides), 2702 leaf nets; trunk wire 221252.2 um, 221252.2 um on Metal4 and Metal5 (Metal4 116110.6, Metal5 105141.7)
    spacing to trunk wire: 132810 shapes of other nets on Metal4 and Metal5 measured against 0.42 um on Metal4, 0.42 um on Metal5; 0 closer

Each of the check's four bad-input cases failed it on that database, the new one with ``the closest 0.220 um:
case_signal_beside_trunk``. On r14's final database the spacing part finds 26 signal shapes on Metal4 closer than
0.42 um to trunk wire (the closest 0.275 um), where the trunk was routed among the signals.

Since k9 started, the route stage also keeps every cell on a held trunk net (its antenna diodes included) where it is
through the antenna rounds' legalization, and so do the trunk stage and the ECO; k9 ran without that.

Trial k10, the ECO stage on k9's ``12_route.odb`` with the trunk held (14 threads, 31 minutes; CI ran beside it for
its first ten). It repaired setup, hold and two pins over a limit, kept the trunk, and routed the rest::

    eco: before, slow corner: setup -0.097 ns, hold 0.120 ns
    eco: before, fast corner: setup 2.732 ns, hold -0.013 ns
    eco: after repair, slow corner: setup 0.185 ns, hold 0.147 ns
    eco: detailed placement with unchanged cells locked failed (DPL-0036); the tree's cells alone stay locked
    eco: 60 cells added, 0 removed, 567 nets changed
    eco: 0 of 2688 trunk nets touched
    eco: wires taken off 74884 nets
    trunk: 2688 routed nets held as special wire (111741 shapes)
    "setup_wns_ns": 0.066, "hold_fast_ns": 0.044, "router_violations": 0, "antenna_nets": 0, "pins_over_limits": 8

The trunk check passed on ``13_eco.odb`` as on k9's database (221,252.2 um, all on Metal4 and Metal5; 134,183 shapes
measured, none closer than 0.42 um). But 8 pins were over the slew limit of 1 ns at the slow corner, where r14's ECO
left none. Read off the databases: the fallback legalization, which lets every cell but the tree's move, moved port
0's ``stored_flit[142]`` flops of entries 0, 4 and 15 by a row, so their scan nets counted as changed and got new
guides from the incremental global route, which counts every routed wire as used. The guides grew from 626 to 922 um
and from 583 to 958 um, the wire from 481 to 799 um and from 478 to 766 um, and the slew at ``_132722_/B`` and
``_132637_/B`` from 0.74 and 0.70 ns to 1.13 and 1.06 ns. The third net (``_135243_/Y``) drives a cell that repair
had resized and moved 23 um, and its slew rose from 0.68 to 1.02 ns, 1.5 times.

Fix, from f5fac8f: when legalization with the unchanged cells locked fails, the cells within about 25 um of a new or
changed cell are unlocked first, and every cell only if that fails too; and the ECO's slew margin is 30% instead of
25%. Trial k11 ran that ECO on the same database (4 threads, beside the release run r15). Its legalization fallback
worked as meant (``eco: 17609 cells near the changed ones may move``, then 77 cells added and 777 nets changed, 0 trunk
nets touched), but it was stopped in its route's second pass, since it slowed the release run's route, so its pins
over a limit are not known. The release run r15 is the first ECO with this fix that ran to its end.

Release run r15 and the router's patches
----------------------------------------

The release run r15 (f5fac8f, runs/full_pass.rst) ran the trunk stage, the route and the ECO with the trunk held, and
its final database passed ``make check-trunk``: all 221,255.6 um of trunk wire on Metal4 and Metal5, and none of
134,283 shapes of other nets on those layers closer than 0.42 um. But sign-off's routing check found 718 violations,
each between a trunk net and another net (705 Metal2 spacing, 7 Metal3 spacing, 6 shorts), and LVS the 6 shorts::

    fail rules/Metal_Spacing/Metal2: 705 in build/signoff/levanzo_e2ec/routing/violations.txt: _000414_ and clknet_0_g_port[0].u_port.g_entry[10].entry_clock_7 at 747.360 1350.905 u
    fail rules/Short/Metal2: 5 in build/signoff/levanzo_e2ec/routing/violations.txt: clknet_leaf_14_clk and net14718 at 574.560 666.620 um, ...

The short between ``clknet_leaf_14_clk`` and ``net14718`` lies at 574.46 to 574.66, 666.60 to 666.64 um on Metal2.
The trunk net's shapes as ``odb::dbWirePathItr`` gives them have only the via stack at (574.56, 667.17 um) below
Metal4, whose Metal2 pads begin at 667.025 um. The final DEF has, for that net::

    NEW Metal2 TAPER ( 574560 667170 ) RECT ( -100 -570 100 0 )
    NEW Metal3 TAPER ( 574560 667170 ) RECT ( -570 -100 0 100 )

and the GDS the Metal2 shape (574.46, 666.60; 574.66, 667.17) in the top cell. These are the router's patches, RECT
entries of the wire, which the path iterator leaves out. The trunk stage's route made them (r15's ``11_trunk.odb`` has
19,256 on the trunk, the final database 19,178), and the hold copied the trunk from the path iterator, so the routes
of the rest never saw them. e447c37 reads them from the wire's entries with ``odb::dbWireDecoder`` for their layer and
point, copies them into the hold (130,997 shapes on r15's trunk, where there were 111,741), and the trunk check
measures them too. Trial k12, the route stage with that hold on r15's ``11_trunk.odb``, ended with no marker, and sign-off's routing
check passed on its database (``PASS  routing      6 of 6 items passed``; runs/full_pass.rst).

Result: release run r16
-----------------------

Release run r16 (89e2119, runs/full_pass.rst, section "Run r16: release 1.1") ran the flow of e447c37 from an empty
build folder. Its trunk stage gave the same trunk as r15's (2,688 nets, 116,103.1 um on Metal4 and 105,152.4 um on
Metal5, no marker, no antenna miss), and its route stage the same figures as trial k12 (-0.202 ns extracted, 77,766
cells). The route and ECO stages held the trunk with its 130,997 shapes. On the final database ``make check-trunk``
passes (all 221,255.6 um of trunk wire on Metal4 and Metal5, 137,537 shapes of other nets on those layers measured,
none closer than 0.42 um), and sign-off passed every check, routing, DRC and LVS among them (SIGNOFF PASS, 29 passed).
Skew was 0.494 ns and insertion 2.544 ns (``make check-clock``; r14: 0.487 and 2.542 ns). The clock trunk target is
closed, and ``clock_trunk`` is off the pending list since r15.

Not yet checked
---------------

- The trunk stage's antenna repair has not been seen to cure a trunk miss, since no trunk net of r14's, r15's or
  r16's tree broke the rule after the trunk route (k8). The cause given above for k6's miss is reasoning, not a run.
- No run has touched a trunk net in the ECO (k10, r15, r16: 0 of 2,688), so the ECO's path that routes such nets by
  the trunk stage's rules (``16_eco_trunk.log`` and round 0 of the rerouting session) has not run, and neither has the
  rerouting round's stop on an open trunk net.
- The spacing part of the trunk check measures wire against wire on Metal4 and Metal5. Pins on those layers (the
  SRAMs' Metal4 pins) are not measured.
