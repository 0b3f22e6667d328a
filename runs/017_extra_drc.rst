.. ------------------------------------------------------------------
.. 017_extra_drc.rst
.. The kit's extra DRC rules on the final layout
.. ------------------------------------------------------------------

=============================================
Run 017: the kit's extra DRC rules
=============================================

Sign-off's working and release runs leave the kit's extra DRC rules out
(``decks.extra_rules = false``), because they run on one core. They were
run once on the final GDS of run 014, from a copy of the configuration
that differs only in ``extra_rules = true`` and in the paths of the DEF
and GDS, which were copied aside so that no later build could change
them while the deck ran. The copies have the same SHA-256 as the GDS and
DEF of commit fffb657 (``dc3c3e90...`` and ``0261a147...``).

::

    signoff run <copy>/kasolite_ras.toml --only drc --out <folder>
    PASS  drc          3 of 3 items passed, 1765 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

The extra rules found no marker, so nothing was mended. The density rules
were not run: the block holds no fill, and density is left to the chip's
fill over the merged GDS (integration notes, section 9). The SRAM macros
stay black boxes to the deck.
