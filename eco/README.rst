Earlier ECOs
============

Scripts and patches of ECOs whose change the RTL now carries, kept outside
the build and CI. Nothing here is read by ``make`` or by the sign-off
configurations of the current layout.

``eco1/``
    ECO 1, release 1.3: the partition's ``scale`` reset from 0x8 to 0x6 as a
    metal-only change of release 1.2's layout through twelve spare cells
    (run records eco_1 and part_eco_1). Each file stands under the path that
    it had at commit 5bf1d21 (``eco/eco1/flow/eco1/part.tcl`` was
    ``flow/eco1/part.tcl``), and they run from a checkout of that commit,
    where the make includes ``flow/eco1.mk`` and ``tests/eco1_bench.mk``
    read them. Their tool rules are in ``tools/eco1/``.
