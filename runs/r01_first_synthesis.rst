.. ===========================================================================
.. r01_first_synthesis.rst : first cell count and the work-queue setting
.. ===========================================================================

====================================
r01 and r02: first synthesis
====================================

1. What was run
===============

The full-size RTL was synthesized in the flow (``make synth``: ORFS with the
slang front end, WC corner, LVT first, scan-capable flops, no adder map, ABC
with its speed script) at ``NUM_WQ = 8`` (r01, working tree just before
commit ``776a523``) and at ``NUM_WQ = 4`` (r02, commit ``776a523``). The
counts below come from the flow's ``synth_stat.txt``.

======================  ==============  ==============
Figure                  r01 (8 WQ)      r02 (4 WQ)
======================  ==============  ==============
Cells                   122,385         105,610
of which buffers        15,801          13,227
Flops                   17,139          15,901
Clock gates             41              37
SRAM macros             23              23
Cell area (um2)         14,742          12,897
======================  ==============  ==============

2. Result
=========

The design is well above the estimate of about 50,000 cells at both settings.
The work-queue count moves the size most, as the requirements say: four
fewer work queues per channel remove 16,775 cells, most of them in the
schedulers' list state and weighted round-robin choice. The build therefore
uses ``NUM_WQ = 4``, the setting within 4 to 12 that comes nearest the
estimate. Settings above 8 were not synthesized, since they can only add
cells.

No function was padded or cut. The remaining excess comes from the flop count
(about 15,500 against the 14,400 of the plan's estimate) and from the
combinational logic around it, which the estimate put at about 25,000 cells
and which is about 70,000 in ASAP7's small cells. The size stands as an open
item in the README with its figure. After the first round of timing fixes the
netlist of r04 has 100,626 cells (88,056 without ABC's buffers).

3. Not checked
==============

No per-unit breakdown was taken from the flat netlist. The unit authors'
own estimates put the schedulers at about 36,000 cells (8 work queues) and
the store at about 10,700.
