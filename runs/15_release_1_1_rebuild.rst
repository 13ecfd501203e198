.. ==========================================================================
.. 15_release_1_1_rebuild.rst: release 1.1 rebuilt from a clean clone
.. ==========================================================================

=============================================
Run 15: release 1.1 rebuilt from a clean clone
=============================================

1 Run
=====

Before the first commit of release 2.0, commit 80dcefc (release 1.1) was
cloned into an empty folder and built with ``make dcss THREADS=4`` and then
``make eco1 THREADS=4``: synthesis and layout of release 1.0's slot and
top, then ECO 1's edits and layout stages on the routed top, which pin 8
threads. The build took 6.4 minutes for both levels and 1.9 minutes for
the ECO. No sign-off ran. The hashes below are the reference that later
builds of release 1.0 and 1.1 are held to.

2 Final databases
=================

The full SHA-256 of each final DEF and netlist follows. The same files in
the project's working build, made at commits up to 669c9ed, give the same
hashes.

==========================================  ================================================================
File                                        SHA-256
==========================================  ================================================================
build/slot/results/6_final.def              73f7a859ab9b8ce2f2ebb12d9a1c47693916ae6d5e45f24302f10a9075bae35e
build/slot/results/6_final.v                1d9710ac6d7030d37844b1f1efaf44e657fb39539b39a640309265d56fe13431
build/dcss/results/6_final.def              7ff9d901abe5b8a16fc58b0940a67b5555f65df6ae13f6cf2beda21a23123f68
build/dcss/results/6_final.v                7f7ed31648880fdacc9156aaabc0e25cb0573323fe1078e4584e32b1101b4b22
build/dcss_eco1/results/6_final.def         e9be3af39248b9656b3470f0a17c87903e9345242a58de212c3224618ee285a3
build/dcss_eco1/results/6_final.v           1f7464203e23baca58459c9ad22be3b799d1a513c7f8cd386fefc2482659d6b8
==========================================  ================================================================

The GDS files differ in their bytes between builds (time stamps), so each
was compared with KLayout's layout comparison (``LayoutDiff`` with smart
cell mapping) against the working build's: the slot's, the top's and the
ECO's GDS hold the same layout.

3 ECO report of the rebuild
===========================

The ECO's own report in the clean build gives the figures of run 13::

    cells added                  476
    cells removed                396
    cells resized                1
    cells moved                  0
