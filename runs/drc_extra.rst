Extra DRC rules on layout R4
============================

The sign-off runs leave the kit's extra rules out (``[decks] extra_rules =
false``), because at this size they run one deck to a core for hours. They
were run once on layout R4, whose routed DEF is the same file as that of
S3 and of the release run, from a copy of the configuration with
``extra_rules = true`` and ``patience = 6``::

    signoff run build/drc_extra/seedeater.toml --only drc -D flow=build/flow_r4 --out build/drc_extra/run -j 2

The run finished, with no violation in any deck::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 11147.93 seconds
    PASS  drc          3 of 3 items passed, 12436 s
      note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, ... (the kit's)
      note: density was not checked

The maximum rule set took 3 h 6 min on one core and 12.5 GB, beside the
main decks, which ended clean after about 15 minutes each. Density was not
checked: the block carries no metal fill, and the chip fills it and meets
the density rules at chip level (``doc/integration.rst``, Fill and
density). The SRAMs are the kit's and were not checked inside.
