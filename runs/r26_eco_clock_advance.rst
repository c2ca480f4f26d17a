.. ===========================================================================
.. r26_eco_clock_advance.rst : ECO clock advance on run r25's routed block
.. ===========================================================================

================================================
r26: ECO clock advance on run r25's routed block
================================================

1. Build
========

Run r26 repairs the routed database of run r25 with a changed ECO stage.
Its folder is a copy of r25's, and ``make final`` redid only the ECO stage,
because no input of synthesis, floorplan, placement, clock tree or routing
changed in content from ``af9b868`` to ``4eddfbe``. The RTL is r25's
(``ff35450``). The first round ran with the ECO script of ``23e20c0``, the
second with that of ``f90ba53``, and the third (``bb9001c``) and the
fourth (``4eddfbe``, in a copy of the folder) by the stage's own commands.
The later scripts differ from ``23e20c0`` only for registers that already
sit on a zone buffer, which no register does before the first round, and
in the number of rounds, so the ECO stage of ``4eddfbe`` makes the same
choices in a build from an empty folder. A sign-off of the third round's database was
stopped after its LVS check, since the fourth round replaced that
database, and ``make signoff RECORD=`` on the fourth round's database at
``4eddfbe`` did not finish (section 3).

The ECO stage changed in two ways:

* A register that starts a failing setup path, and whose own inputs have
  the time to spare, takes its clock from the input of the tree buffer
  that drives it: the leaf buffer's input in the first round, and later
  the zone buffer's input where a balance delay drives it. Port registers
  keep their clock. Each round judges its own extraction, and a third
  round runs when the second still misses.
* A route that stops on DRT-1231 lists the nets that the message names and
  exits, and a new session opens those nets as well (up to four
  attempts). In r25 the router restarted in the same session went on from
  the stopped pass and ended with thousands of violations.

2. Rounds
=========

The flow's figures after each round's extraction, setup at SS and hold at
FF, are given below. The estimate is the repair's own figure before the
round's route.

========  ==========  ==========  =====================  ==========  =======================
Round     Registers   Estimate    After extraction       Hold        Router
          advanced    (ps)        setup / hold (ps)      buffers
========  ==========  ==========  =====================  ==========  =======================
routed    n/a         n/a         -58.3 / +3.7           n/a         0 violations (r25)
1         17          -27.1       -26.5 / -0.3           13          DRT-1231, new session 0
2         9           +0.6        -20.5 / +6.4           11          DRT-1231, new session 0
3         2           +7.1        -17.8 / +6.4           1           0
4         2           -1.6        -15.1 / +6.4           1           0
========  ==========  ==========  =====================  ==========  =======================

Each advance gained what the repair expected. Read from the second round's
extraction, the 26 registers of the first two rounds are clocked 27.8 to
37.3 ps ahead of the registers that stayed on their leaves. Each zone net
that takes such registers comes out about 5 ps later (zone 8 of tap
``clk_tap_0_0_0_1``, 388.0 to 393.8 ps), which delays the registers that
stay below it. The sizing, however, gained much less than its estimate.
In the second and third rounds it took the estimate up by 25.7 and
25.1 ps, while each round's extraction gained 6.0 and 2.7 ps in all. The
repair estimates each net that it changes from placement, and the failing
paths run 250 um from the store's station registers to the descriptor
table, where the routed nets are longer than the estimate. The worst path of the third round started at a register
that the first round had advanced, ``u_store/station_select[3]``, at
-17.8 ps; the fourth round took it a second level, to the input of its
zone buffer (34.2 ps). Each round gains less than the one before (32, 6,
3 and 3 ps), and the fourth ends at -15.1 ps on
``u_store/station_word[3][0]`` to ``u_qd/u_table/entry_descriptor[1][139]``,
a register that the second round had advanced.

The four routes had 3,346, 1,274, 208 and 102 nets to route, of which
2,762, 1,049, 145 and 62 only pass over a changed cell on M1 to M3.

Both first attempts of the first two rounds stopped on the same pin as
r25::

    [ERROR DRT-1231] Pin u_sched\/channel\[1\].u_channel\/weight\[1\]\[10\]$_SDFFCE_PN0P_/SE does not have access point
    eco_route: DRT-1231 on 1 nets, opened in the next attempt

and the second attempt, a new session with that net (``net31008``) opened,
routed with no violation (round 1 in 21 minutes, round 2 in 18). The
routes of the third and fourth rounds met no DRT-1231.

3. Sign-off
===========

The sign-off of the third round's database ran to its LVS check, which
failed on one open net, ``net26934``, the same net as in run r25: the
wire from ``place26935/Y`` to ``place26934/A`` that also reaches
``wd_in[39]`` of store banks 7 and 5. Its M4 wire ends at x = 260.556 um,
east of the pin of bank 5 (placed mirrored, ``MY``) at 260.434 to
260.458 um. The same wire is in the database of the route stage, before
any ECO, so the open is left by the detailed route stage, not by the ECO
route that r25's record and open items named; the detailed route reported
no violation for it. That sign-off was then stopped.

The sign-off of the fourth round's database (``make signoff RECORD=`` at
``4eddfbe``) was still running its coverage when the session that ran it
ended, and its folder was lost with it. No sign-off figure of this run
exists. Run r27 builds main from an empty folder with this ECO stage,
repeats the four rounds' figures, and signs it off
(``runs/r27_clean_build.rst``).

4. What it decided
==================

The clock advance stays in the ECO stage: the flow's worst setup slack
after extraction went from -58.3 ps routed to -15.1 ps in four rounds,
where r25's sizing alone had reached -43.6 ps in two. It does not close
setup: each round gains less than the one before, and the last paths run
250 um from the store's station registers to the descriptor table, where
the sizing's placement estimates of the changed nets are optimistic.

The new session after DRT-1231 stays too: both stopped routes then routed
with no violation.

The open net ``net26934`` is a fault of the detailed route stage, not of
the ECO route; run r27 traces it and routes it again in the finish
stage.
