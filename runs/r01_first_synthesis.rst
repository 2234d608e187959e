.. ============================================================================
.. r01_first_synthesis.rst : first synthesis and the accumulator count
.. ============================================================================

=======================================
r01 First synthesis and ENTRIES
=======================================

1. Run
======

The tile was synthesized alone at the slow corner (SS, 0.63 V, 100 C) with
the functional constraints at 889 ps, LVT as the main flavour and SLVT
allowed, at ``ENTRIES`` = 4, 8, 12 and 16. The top was synthesized once with
the tiles as black boxes. The slack figures are the synthesis estimate of the
layout, which trades spare time for area and so lands near zero.

2. Result
=========

The counts below are from the synthesis reports.

=========  ===========  =========  ==========  ===========
ENTRIES    Tile cells   Registers  SLVT share  Area (um2)
=========  ===========  =========  ==========  ===========
4          7,984        1,376      15.5%       1,211.4
8          8,246        1,566      16.0%       1,281.5
12         8,548        1,756      15.2%       1,351.2
16         8,898        1,936      15.1%       1,418.5
=========  ===========  =========  ==========  ===========

The report lines at 8 and 16 entries read::

   [FLOW-040] 8246 cells, 1566 of them registers, area 1281.5; the clock of 889 ps is met with 4 ps to spare
   [FLOW-040] 8898 cells, 1936 of them registers, area 1418.5; the clock of 889 ps is met with 0 ps to spare

The top's own logic came to about 13,000 cells with the tiles left out, and
met 889 ps by the same estimate.

3. Diagnosis
============

One entry costs about 80 to 90 cells per tile, as planned, but the tile
itself is about a third of the planned 24,000 cells. The three multiplies
map to full-adder cells and byte-wise partial products, and the kit's complex
cells hold more logic per cell than the estimate assumed. At the largest
accepted ``ENTRIES`` the design is 16 x 8,898 + about 13,000 = about 155,000
synthesized cells, against a planned 401,000. The count lever spans only
about 1% of the total, so it cannot close the gap.

4. Decision
===========

``ENTRIES`` is set to 16, the accepted value nearest 400,000 placed cells. The
planned size is corrected in the Sabal-MXU specification (section 7) rather
than met by padding or by cutting function. With 16 entries every 4-bit
``cmd_tile`` is in range, so the tile-range error cannot occur at this size.
The growth from synthesis to placement is measured in r02.
