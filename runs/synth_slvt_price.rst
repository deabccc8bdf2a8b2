.. ----------------------------------------------------------------------------
.. synth_slvt_price.rst    SLVT share of synthesis
.. ----------------------------------------------------------------------------

=======================
SLVT Share of Synthesis
=======================

1. Cause
========

Synthesis reads the LVT and SLVT libraries together and picks either twin
of a cell by timing, with a small price on leakage. Before the RTL top
existed, the synthesis script was brought up on a throwaway stand-in of
about 21,000 cells with FIR-like multipliers and the ten macros, which was
not kept. At the default price, 32% of its cells were SLVT, against the
specification's cap of 25%.

2. Fix
======

SLVT cells are now priced 20% above their LVT twins. The stand-in's share for
four prices is given below. Every build came within 4 ps of its clock by the
synthesis estimate.

.. table:: SLVT share against price

   =====  ===========  ======
   Price  SLVT cells   Share
   =====  ===========  ======
   0.04   6,806        32%
   0.1    4,931        23%
   0.2    3,006        14%
   0.4    1,445        7%
   =====  ===========  ======

On the full design the share was 3.2% after synthesis (2,643 of 81,953
cells) and 8.7% after setup repair at placement (run 2).
