Whole sign-off run of the top
=============================

The first whole run of the top's third route had no verdict when the session
that started it ended, with its DRC, routing, mutant and level checks still
running. We ran it again, alone on the machine, on the same layouts: the top
of commit ``8ff8459`` and the partition of commit ``8be4d12``, built as the
README says. The only input that changed is ``signoff/pending``, which gained
the row for the check of levels.

::

    signoff run signoff/grf_top.toml -j 10 --record

Results
-------

The run took 176 minutes and ended ``SIGNOFF OPEN``: every check that failed
is on the list of open items. Excerpts:

::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  grid         7 of 7 items passed
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 5 pins over; worst _28513_/A 0.3525 ns (at most 0.32)
    OPEN  slack        32 of 36 items passed
            fail hold/func/FF: -0.007967 ns (at least 0), ret_eu[0] to u_return.valid_q[5]$_SDFF_PP0_/D;
            387 of 29642 endpoints miss, by 1.213 ns in all
            fail hold/func/TT: -0.003751 ns (at least 0), ...; 1 of 29642 endpoints miss
    PASS  power        5 of 5 items passed
            note: each grf_eu counts with the 93.49 mW of its own run
    PASS  mutants      2 of 2 items passed
            note: survivor 7 (all): rtl/grf_eu_scoreboard.sv:137: ... in the logic of u_eu4.u_issue.query_first
            note: survivor 8 (all): rtl/grf_eu_span.sv:17: ... u_eu2.u_decode.g_source[0].u_region.u_span.lane_crosses
            note: survivor 111 (control): rtl/grf_eu_issue.sv:201: ... in the logic of u_eu1.u_issue.collapse_now
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.7814 % (at most 2), 19.5 mV at u_eu0 (99.576, 211.497)
            fail drop/VSS: 2.6629 % (at most 2), 18.6 mV at u_eu2 (487.512, 211.113)
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    PASS  routing      6 of 6 items passed
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed
            note: the deck ran on 796 of the die's 3978 windows; --seed draws others
            note: 471011 markers lie in 13 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed
            fail grf_eu: build/signoff/grf_eu/report.json says FAIL
    PASS  goals        1 of 1 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN grf_top (not signed off): 25 passed; open: ir, slack, electrical, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

Setup is met at every corner in both modes, by 10.2 ps at SS in the
functional mode (``u_fabric_stage0`` into ``u_fabric_stage1`` on
``fab_clk``), with the partitions timed by their Liberty views. The top's
power is 603.0 mW, the six partitions at 93.5 mW each included. Every
failure is on ``signoff/pending``:

- Hold at FF, 8.0 ps short at 387 endpoints, and at TT 3.8 ps short at one,
  in both modes. By the timer's table of endpoints at FF, 341 are the north
  result inputs (``eu0_res_*`` and ``eu1_res_*``) into the pins of ``u_eu0``
  and ``u_eu1``, timed against the partition's hold arcs; 25 are the outer
  send and return relay registers into ``u_send``; 12 are dispatch inputs
  into their dispatch registers; the other nine are single paths. The worst, ``ret_eu[0]`` into
  ``u_return.valid_q[5]``, is a register that the tree clocks about 50 ps
  after the register from which the input delays count (417 ps against
  365 ps for ``u_dispatch5.tail_q[65]``). The record of the third route read
  all misses as of this kind, from the worst path alone. The flow's own
  extraction found hold met by 0.2 ps, so its repair stopped there.
- Slew at SS, 5 pins up to 352.5 ps against 320 ps, on the net behind the
  ``scan_mode`` inverter (an INVx1 with four loads some 75 um apart). Both
  modes hold ``scan_mode`` constant, so no repair of the flow looked at it.
- Static IR drop of 2.78% (VDD) and 2.66% (VSS) against 2.0%, at the
  partitions, each of which draws the 93.5 mW of its own run through the
  top's grid.
- Levels: the partition's own whole run is not a PASS (setup at SS, 7.7 ps
  short), so the top can't count it.

The raw markers of the router's checker in the routing check's tiles (some
400 over nine strips at each of two tile sizes) did not survive its
filtering: ``rules`` reports 0 violations.

Partition, second whole run
---------------------------

With the stale rows gone, the partition's whole run was repeated on the same
layout after the top's, into a folder of its own
(``signoff run signoff/grf_eu.toml -j 8 --record``). It took 69 minutes and
wrote the same figures to ``runs/signoff.csv``:

::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.007712 ns (at least 0), res_data[22] to res_data_q[22]$_DFF_P_/D;
            57 of 30554 endpoints miss, by 0.1887 ns in all
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF OPEN grf_eu (not signed off): 27 passed; open: slack; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The top's check of levels reads the partition's run from its usual folder,
which held the first run (FAIL) when the top ran. An OPEN run fails that
check as well, so the row for it stays.

Mutant survivors
----------------

The mutant check passed its bars with three survivors, all in partition RTL
reached through the top bench:

- 7, ``u_eu4.u_return.write_entry_q`` stuck at 1 in the return entry lookup
  of ``query_first``. The return crossover run read the returned register in
  source slot 0 only, and each slot has its own lookup. The run now reads it
  in all three slots and judges each slot on its own: the first offset at
  which a slot sees the return must be the same for both return entries.
  With the mutant, ``eu4: reads in source 1 see a return from offset 0 in one
  entry and -1 in the other``.
- 8, ``size_log == 2'd1`` inverted in ``lane_crosses`` of ``u_eu2``. A
  two-byte lane that starts at byte 31 always has another lane at byte 32 or
  beyond, so the change shows only for one-byte elements at byte 31, as a
  needless read of the next register. The credits run now reads such a
  source while a write to the next register waits in the pipes, and all
  eight passes must issue before the writes are released. With the mutant,
  ``reads beside writes held in the pipes: eu2 issued 1 of 8 passes``.
- 111, ``pass_q == 2'd0`` stuck at 1 in ``collapse_now`` of ``u_eu1``. No
  test can catch it: after reset a later pass is never broadcast-only (an
  advance clears that flag), and an instruction without sources always
  collapses at its first pass. ``make check-proofs`` proves both facts by
  induction over the issue stage in a few seconds, and it finds a
  counterexample when the property is made false. The sign-off command's own
  proof of this mutant reached no verdict, so it stays a survivor there.

With the new bench, ``signoff run signoff/grf_top.toml --only mutants``, run
beside this whole run into a folder of its own, catches 7 and 8 and leaves
111.
Every bench run still passes, the workload figures are unchanged (100%,
294 cycles), and the nine runs take 4.3 s in Verilator. The bench still
judges data and hangs, not the timing of each pass, so a mutant that only
adds a stall or a false dependency that later clears can survive it.

Run time
--------

DRC checks a fifth of the die's 10 um windows, 796 here, each in its own
KLayout run (up to 100 s and 450 MB for a window over a partition). With
ten jobs it was the last check to finish, 176 minutes into the run; the
timer audit ended after 94 minutes and the routing check after 95. The
earlier attempt shared the machine with flow runs, and had checked only 46
windows after 75 minutes.

A clean clone of commit ``ccd2675`` (this run's inputs with the new bench and
the collapse proof) passed all fourteen CI steps in 34 minutes (``ci: 14
passed, 0 failed``), and rebuilt both levels' DEFs, routed netlists, the
partition's views and the top's synthesized netlist byte for byte.

Next layout
-----------

Three of the misses have causes in the top's own flow, and a next top layout
with fixes for them is built on the branch ``next-layout`` (commits
``4fe53ee`` and ``c646e0f``), not on the main line, because it has had no
whole run yet:

- M8 straps every 6.4 um instead of 25.6 um. No signal uses M8. With each
  partition counted at its 93.5 mW, the flow's grid analysis had put the
  drop at the partitions at 1.58% and 1.92% with the old straps, against the
  sign-off command's 2.78% and 2.66%, and at 0.73% with the new ones. The
  final stage now counts each partition at the power in
  ``runs/signoff.csv``.
- Before global routing, the case analysis on ``scan_mode`` is lifted for a
  design repair, which sizes the inverter up and buffers its loads.
- The last routed repair holds 12 ps of hold margin instead of 0.

``signoff run signoff/grf_top.toml --only slack,electrical,ir`` on that
branch's layout:

.. list-table::
   :header-rows: 1

   * - Item
     - This run (``8ff8459``)
     - Next layout (``c646e0f``)
   * - Setup, worst (SS)
     - +10.2 ps
     - +4.6 ps
   * - Hold, worst (FF)
     - -8.0 ps, 387 endpoints
     - -3.4 ps, 16 endpoints (``eu2_disp_data[83]`` into
       ``u_dispatch2.tail_q[83]``)
   * - Hold (TT)
     - -3.8 ps, 1 endpoint
     - met
   * - Slew (SS)
     - 5 pins over, up to 352.5 ps
     - none over, worst 312 ps
   * - IR drop, VDD / VSS
     - 2.78% / 2.66%
     - 1.01% / 1.11%, worst at spine input buffers

Its router reported no marker. The remaining hold misses are input ports:
eight dispatch inputs into their relay registers, six ``ret_data`` bits into
``u_return.data_q`` and two north result inputs into ``u_eu0``. The flow saw
hold met by 11.7 ps, so the sign-off command times these port paths at FF
some 15 ps less favourably than the flow does.
That layout needs its whole run before it can replace this one.
