.. ==========================================================================
.. 01_trial_synthesis.rst: first synthesis and the choice of CIC order
.. ==========================================================================

=========================================
Run 01: trial synthesis and the CIC order
=========================================

1 Purpose
=========

The plan sets the CIC order N per rail after the first synthesis, from 3 to
6, to bring the four slots and the top nearest the planned 18,000 cells per
slot and 85,000 placed cells in all. The slot was synthesized at each N
with the slow-corner library, the SRAM views, the technology LEF and the
functional constraints, on the RTL of commit 5defc05 with ``CIC_ORDER``
set in turn.

2 Results
=========

The table gives the standard cells of one slot without buffers and tie
cells, as ``scripts/count_cells.py`` counts them in the synthesized
netlist.

====  ============  ===============  =========  =============================
N     Logic cells   Area (um2)       Flops      Four slots and top (cells)
====  ============  ===============  =========  =============================
3     22,307        287,662          1,947      96,800
4     24,225        318,600          2,258      104,500
5     26,308        353,204          2,607      112,800
6     28,893        391,680          2,988      123,200
====  ============  ===============  =========  =============================

The top synthesized to 7,618 logic cells (179,923 um2) with the slots as
black boxes.

3 Diagnosis
===========

Per module, the twelve multipliers of a slot take about 11,000 cells (down
mixer 3,100, up mixer 4,400, decimating filter 2,900, interpolating filter
3,300), the two oscillators about 1,500 each and the two CIC filters about
4,500 and 4,900 at N = 5. Each step of N moves about 2,000 cells, so no
order reaches 18,000 with four-multiplier mixers and one complex-by-real
multiply-accumulate per filter.

4 Decision
==========

N = 3 comes nearest both targets and is set as the default of
``CIC_ORDER``. The block is then about 12,000 cells, or 14%, over the
planned 85,000. Throughput does not depend on N; the alias rejection at the
channel edge falls, as ``model/response.py`` reports (R = 2: 17.0 dB with
the CIC at N = 3; R = 16: 65.6 dB). The cases were regenerated at N = 3.
The design review's check R8 (widths at N = 6) stays covered by the model
and by synthesis at N = 6 above.
