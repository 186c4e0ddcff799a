Mended writeback: new layouts of both revisions
===============================================

The writeback used a fixed order of bank claims: the write half of a
read-modify-write, then the head result's pass-write, then the head return
if its banks were free. The review case ``review_return_behind_results``
streams 2000 SIMD8 results into bank 0, one a cycle, and sends one return
to r32 and r33 in cycle 100. On the old writeback the return never claimed
its banks while the stream lasted and was credited 1915 edges after its
sampling edge (cycle 2016); the bench's own bound on every return (7 edges
alone, 11 behind another) also failed in the random, reset and credits
runs. With the mend (a head return that has waited two cycles goes first)
every bench run passes, the case's return is credited after 7 edges, and
the longest waits over all runs are 7 and 11 edges. The pipeline model's
new wait invariant fails under the old order (a two-pass partial write
keeps the merge stage busy until the wait reaches 5) and holds under the
new one (45,063,244 states).

This is an RTL change after the freeze, so both levels of both revisions
were synthesized and laid out again from commit ``852d7da``.

Partition
---------

The first layout of the mended RTL came out of its final stage 14.5 ps
short at SS, on the port registers that the synchronous reset reaches from
its pin at the south edge (``core_rst_n`` at x 42 um, y 0) to the north edge
(``res_link`` and ``res_credit`` at y 228 um), some 290 um in the 30% of the
cycle that the partition keeps. The same paths were the partition's worst in
the old layout too (+6.8 ps at ``res_credit``). The ECO stage mended none of
them: their paths carry an inverter chain from the repair and plain hold
buffers, not the delay cells that it steps down, and setup repair found no
move.

::

    setup snd_gnt_q$_SDFF_PP0_/D -14.4
    setup res_link$_SDFF_PP0_/D -14.2
    setup u_result.res_credit$_SDFF_PP0_/D -13.1
    setup u_operand.opnd_valid$_SDFF_PP0_/D -6.1
    setup opnd_credit_q$_SDFF_PP0_/D -2.4

Two steps were added to the partition's ECO stage. A delay cell may now step
down to a plain buffer after its smallest size, which mended ``opnd_valid``
and ``opnd_credit_q`` (their shared reset branch carried an ``HB1xp67``). A
register that still misses gets a ``BUFx2`` in front of its clock pin while
the paths it launches keep 3 ps, its hold 12 ps and its clock stays within
38 ps after the mean arrival (sign-off allows port registers 41.7 ps). The
first try left the scan input of ``res_credit`` at 3.3 ps of hold, behind
the later clock, so the scan inputs of moved registers are now held to 12 ps.

.. list-table::
   :header-rows: 1

   * - ECO stage corner timing
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - before the two steps
     - -14.5 (``snd_gnt_q``)
     - +8.0
   * - clock buffers, scan inputs not held
     - +0.9
     - +3.3 (``u_result.res_credit/SI``)
   * - as committed
     - +0.9 (``snd_gnt_q``, clock +25.8 ps from the mean)
     - +8.0

``snd_gnt_q``, ``res_link`` and ``res_credit`` each took one clock buffer;
a second would have put them over 38 ps. The partition's setup margin is
therefore under a picosecond, against 6.8 ps in the old layout.

Top and second revision
-----------------------

The top's ECO stage no longer lists a fabric endpoint, so its step that
sized the fabric segment's buffers changed nothing; it moved to
``flow/retired/`` and ran in the ECO stage up to commit ``4747e2a``. The
second revision's top ECO stage gained the same clock buffer step, for the
input register that its old layout clocked 100 ps ahead of the port
reference (``u_return.valid_q[4]``, -3.4 ps); its new layout lists no setup
endpoint, so the step changed nothing there.

Corner timing of the ECO stages, working build (ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, FF (both modes)
     - Clock-pin slew, TT
   * - partition
     - +0.9
     - +8.0
     - 37.8
   * - top
     - +6.4 (``u_eu0/core_rst_n``)
     - +1.4 (``u_dispatch2.head_q[81]/D``)
     - 49.4
   * - revision 2, partition
     - +5.4
     - +8.0
     - 38.7
   * - revision 2, top
     - +13.9
     - +4.2
     - 54.0

Sign-off's ``--only clocks,slack,electrical`` on the working build: the
partition passed electrical and slack, and both levels of the revision
passed electrical and slack. Their clocks checks were stopped unfinished
(the clock audit runs past half an hour) to keep memory for the chains, and
were left to the whole runs. ``make rev2-checks`` and ``make pins-compare``
passed on the revision's layouts.

Chains
------

``make signoff`` and ``make signoff-rev2`` ran from clean clones of commit
``09a4704``, each with its own build link under ``/var/cache``. Their
layouts are the working build's, byte for byte (both levels' ECO DEFs and
the revision's top DEF compared).

The machine ran out of memory three times, each time because a second
heavy run of ours went beside a top's whole run, and the kernel killed the
largest process:

- The chain of ``c07ec94`` (the old RTL, started first to close the
  earlier slew fix): its partition signed off (SIGNOFF PASS, 38 min), and
  its top's whole run was killed after 42 min, while the chain of
  ``09a4704`` and sign-off runs on the working build ran beside it. That
  chain was then stopped; the new RTL supersedes it.
- The chain of ``09a4704``: its top's whole run was killed after 34 min,
  when the revision's chain started its partition's whole run and top
  layout beside it, and one flat-timing session (SS, shift) was killed
  later the same way.
- The revision's top whole run was killed after about 8 min, because it
  had been started while the base top's second run was still going.

The killed top runs were run again by the same command
(``signoff run signoff/grf_top.toml -j 10 --record --out
build/signoff/grf_top``, and ``grf_top_rev2``), alone, on the same
layouts. From then on the chains were held at step boundaries so that one
whole run went at a time. A top whole run reached 21 GB in the sign-off
process alone, with several GB more in its timing audits and DRC windows;
two of them, or one beside two flat-timing sessions of 12.4 GB, do not fit
in 47 GB.

Steps of the chain of ``09a4704`` (minutes; the partition's layout
includes 7 minutes held for memory):

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - partition layout, views, result check
     - 19
     - passed
   * - partition whole run (``-j 5``)
     - 41
     - SIGNOFF PASS
   * - top layout and result check
     - 23
     - passed
   * - top whole run
     - 34
     - killed (out of memory)
   * - ``make checks``, pin cases
     - 1
     - passed
   * - flat timing
     - SS pair 18; FF pair 22, after the revision's chain
     - SS func met (+3.9 ps setup, +22.5 ps hold); SS shift killed (out of
       memory); FF met in both modes (+176.2 ps setup, +1.4 ps hold)
   * - top whole run again, alone
     - 80
     - SIGNOFF FAIL (clocks)

Steps of the revision's chain (minutes; the top's layout includes the time it
was held):

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - base layouts
     - 24
     - passed
   * - partition layout and views
     - 9
     - passed
   * - partition whole run (``-j 5``)
     - 33
     - SIGNOFF PASS
   * - top layout
     - 86 (16 of work)
     - passed
   * - top whole run
     - 109 (8 of work, then held)
     - killed (out of memory)
   * - top whole run again, alone
     - 79
     - SIGNOFF FAIL (clocks)
   * - ``make rev2-checks``
     - 1
     - passed
   * - flat timing of the revision
     - 35
     - met in all four sessions: setup +13.9 ps (SS func), +757.5 ps (SS
       shift); hold +13.0 ps at SS, +4.4 ps at FF in both modes
   * - equivalence to the base (eqcheck, both levels)
     - 5
     - EQUIVALENT at both levels
   * - pin comparison, bump comparison
     - 0
     - passed

Verdicts
--------

::

    SIGNOFF PASS grf_eu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grf_eu_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL grf_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The revision top's run::

    SIGNOFF FAIL grf_top_rev2 (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record
    FAIL  clocks       19 of 22 items passed, 3381 s
            fail port_skew/func/SS/core_clk: 0.065771 ns (at most 0.04165), u_send_relay0.grant_q$_DFF_P_/CLK at 0.6593, mean 0.5935; 16 of 2643 port registers over
            fail port_skew/func/TT/core_clk: 0.058283 ns (at most 0.04165), u_send_relay0.grant_q$_DFF_P_/CLK at 0.5115, mean 0.4532; 11 of 2643 port registers over
            fail port_skew/func/FF/core_clk: 0.054228 ns (at most 0.04165), u_send_relay0.grant_q$_DFF_P_/CLK at 0.4278, mean 0.3735; 13 of 2643 port registers over

Its other checks passed: setup +13.904 ps, hold +4.235 ps, TT clock-pin
slew 54.0 ps, power 604.23 mW, IR drop 1.80%, control mutants 95% (one
survivor in ``u_eu1.u_issue``), ``[frozen]`` and DRC clean.

The base top's clocks check::

    fail port_skew/func/SS/core_clk: 0.06831 ns (at most 0.04165), u_return.valid_q[2]$_SDFF_PP0_/CLK at 0.7254, mean 0.6571; 3 of 2643 port registers over
    fail port_skew/func/TT/core_clk: 0.062967 ns (at most 0.04165), u_return.valid_q[2]$_SDFF_PP0_/CLK at 0.567, mean 0.5041; 3 of 2643 port registers over
    fail port_skew/func/FF/core_clk: 0.058946 ns (at most 0.04165), u_return.valid_q[2]$_SDFF_PP0_/CLK at 0.4752, mean 0.4162; 3 of 2643 port registers over

Port registers of the base top
------------------------------

Read in the layout tool on the ECO stage, ``u_return.valid_q[2]`` comes
+5.7 ps from the mean arrival on placement estimates at every stage and
+68.8 ps on the extracted wires, which matches sign-off's +68.3 ps. Its
clock runs through a branch of four more buffers than its neighbours'
(``clkbuf_leaf_14`` to ``clkbuf_leaf_35``), and the last one takes 82 ps.
The other two registers over are ``u_return.valid_q[1]`` and
``u_return.credit_q[1]`` on ``clkbuf_leaf_38``. The lateness is there as soon
as the route is done: on the route stage's extracted wires, before any
repair, the three read +54.4, +73.1 and +54.6 ps (leaf drivers ``BUFx8``
with three and four loads), and the route stage's repair and partition-pin
balancing move them by under half a picosecond.

One fix was tried on the working build and not kept: the ECO stage sized up
the clock driver of each port register more than 36 ps after the mean
(three registers, both drivers from ``BUFx8`` to ``BUFx12f``). It brought
``valid_q[2]`` from +74.1 to +60.2 ps by the session's reading, still over,
and the ECO stage's corner timing then missed setup by 29.3 ps at SS
(``u_eu0/core_rst_n``) and hold by 25.2 ps at FF, since the drivers feed
many other registers. The register's input path has 38 ps of setup slack
on the late clock, so it can come at most some 35 ps earlier; a fix has to
move those three clock pins alone, by 20 to 35 ps, on the routed wires, for
example by moving each to a nearby net of the same tree that arrives that
much sooner, and routing the change. The input paths into them need the
same gain: on the final stage's parasitics ``valid_q[1]`` has -0.6 ps and
``valid_q[2]`` +1.2 ps of setup at SS before the ECO stage, so a clock 25 ps
sooner asks 25 ps more of the path from ``ret_eu``. Nearby tree nets that
arrive some 28 ps after the mean lie 12 to 20 um from ``valid_q[1]`` and
``credit_q[1]``, and nets some 15 ps before it within 3 to 12 um of
``valid_q[2]``.

Not run
-------

- The base's flat timing at SS in shift mode (killed; running again,
  alone, when this was written).
- The hand-off views and their read-back on these layouts.
