.. ===========================================================================
.. r15_release_rebuild.rst : release 1.0 rebuilt from an empty folder
.. ===========================================================================

=========================================================
r15: release 1.0 rebuilt from an empty folder
=========================================================

1. What was run
===============

Release 1.0 is ``afd34c4``. Run r14 built it from an empty folder one
commit earlier (``6e4c083``) and judged it again at ``afd34c4`` on the same
build, so a build of the release itself from an empty folder was still
missing. Run r15 is that build: a clean clone of ``6961dfc``, which differs
from ``afd34c4`` only in documents (README, specification, interface,
integration notes, bus plan, run records and the routed picture), with an
empty build folder and an empty home folder, ran one ``make signoff``. The
locked limits stood beside the clone, so the sign-off's ``lock`` check
compared them. Nothing was changed in the clone during the run. The
command was::

    env -i PATH=... FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk \
        PYTHON_EXE=/opt/eda/bin/python3 HOME=<empty folder> \
        /usr/bin/time -v make signoff

The stages ran on 8 threads, detailed routing and the ECO routes on 12, as
in r14. For most of the run another build (the first try of run r16) and one CI
check shared the machine's 15 cores, so its wall times say nothing about
the flow.

2. Result
=========

The run started at 05:33 and built every stage of r14 again with the same
results, as far as they were read while it ran:

==========================================  ==============  ==============
Figure                                      r14             r15
==========================================  ==============  ==============
Routed setup at SS (flow, before the ECO)   -15.3 ps        -15.3 ps
ECO round 1                                 34 cells,       34 cells,
                                            23 swaps        23 swaps
ECO round 2                                 3 cells,        3 cells,
                                            9 swaps         9 swaps
Setup before round 2                        -0.6 ps         -0.6 ps
==========================================  ==============  ==============

The final database was written at 07:36 and the hand-off views after it.
The sign-off and the project's own checks started at about 07:45. The
machine was shut down before they ended, and the build folder, the logs
and the sign-off's reports were lost with it. There is therefore no
sign-off result, no wall time and no peak memory for r15.

3. What it decided
==================

A build of the release commit's sources from an empty folder repeats r14
stage by stage through the final database, at the same thread counts. It
does not show that the sign-off of that build passes the same checks; that
rests on r14's sign-off at ``afd34c4``, whose stage inputs are those of
r15. The run was not repeated.
