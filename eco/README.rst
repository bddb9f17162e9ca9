.. ==========================================================================
.. README.rst  --  the release 1.3 ECO's files
.. ==========================================================================

Release 1.3 ECO
===============

Release 1.3 added the 6-bit output as a functional ECO on the routed layout
of release 1.2. Release 1.4 is laid out again from the RTL, so the build and
CI no longer run the ECO. Its files stay in the tree as they ran:

====================================  ==============================================================
File                                  Use in the release 1.3 build
====================================  ==============================================================
``eco/release_1_3_rtl.patch``         the RTL change, applied in reverse to rebuild release 1.2
``eco/release_1_2_rtl.sha256``        the release 1.2 RTL that the reversed patch must give
``eco/release_1_2_def.md5``           the routed DEF that the rebuilt release 1.2 base must equal
``scripts/eco_patch.py``              the changed registers' fan-in cones as a patch script
``flow/eco_patch.tcl``                the patch placed and routed on the base layout
``scripts/frozen_except.py``          the sign-off frozen table from the patch reports
``signoff/admiral_eco.toml``          that frozen table, as committed for release 1.3
``flow/image_eco.tcl``                the picture of the ECO's cells
``tools/equiv_hold_job.yaml``,        the proofs with OUT_6BIT held clear against release 1.2
``tools/equiv_hold_strict_job.yaml``
====================================  ==============================================================

They run at commit 3592a31, the last one with release 1.3's Makefile, through
``make base``, ``make check-base``, ``make change``, ``make eco``,
``make equiv-hold`` and ``make test-equiv-eco``. Release 1.3 itself is commit
fc8c475 (tag v1.3), whose ``make signoff`` rebuilds it with the ECO.
