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

Extra DRC rules on layout R9m
-----------------------------

Release 1.5 runs them with ``make drc-extra``, which writes
``build/drc_extra/seedeater_metal.toml``: release 1.5's configuration with
a copy of ``signoff/seedeater_block.toml`` whose ``extra_rules`` line is
``extra_rules = true``, and ``patience = 6``, since included files cannot
override one another. It ran once on R9m's GDS (streamed from the routed
DEF of md5 6b896245, the DEF of S9m's clean build), with ``-j 4``, beside
the sign-off runs S9 and S9m. The sign-off command split the maximum rule
set into six decks and ran them four at a time::

    extra0: Number of DRC errors for maximum rule set: 0, completed in 5092.52 seconds (5.9 GB)
    extra1: Number of DRC errors for maximum rule set: 0, completed in 718.65 seconds
    extra2: Number of DRC errors for maximum rule set: 0, completed in 2134.85 seconds
    extra3: Number of DRC errors for maximum rule set: 0, completed in 2359.13 seconds
    extra4: Number of DRC errors for maximum rule set: 0, completed in 2588.71 seconds
    extra5: Number of DRC errors for maximum rule set: 0, completed in 1384.33 seconds
    PASS  drc          3 of 3 items passed, 6073 s
      note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, ... (the kit's)
      note: density was not checked

The run took 1 h 41 min from start to verdict, the GDS copy and the main
decks included; the whole run held about 18 GB at its peak with four decks
at once. As for R4, density and the inside of the kit's SRAMs were not
checked. R9 itself, R7e and R8 were not run through the extra rules.

Extra DRC rules on layout R10
-----------------------------

Release 1.6 ran ``make drc-extra`` in S10's clone at 08bcc32 on R10's GDS
(the routed DEF of md5 6821d30d), with ``-j 4``, beside the last 17
minutes of the release run and then alone. A first attempt beside S10 was
stopped after 50 minutes, when the two runs left under 3 GB of memory
free::

    extra0: Number of DRC errors for maximum rule set: 0, completed in 3293.69 seconds (6.4 GB)
    extra1: Number of DRC errors for maximum rule set: 0, completed in 577.78 seconds
    extra2: Number of DRC errors for maximum rule set: 0, completed in 1452.67 seconds
    extra3: Number of DRC errors for maximum rule set: 0, completed in 1346.05 seconds
    extra4: Number of DRC errors for maximum rule set: 0, completed in 1728.72 seconds
    extra5: Number of DRC errors for maximum rule set: 0, completed in 797.75 seconds
    PASS  drc          3 of 3 items passed, 4121 s
      note: density was not checked

The run took 69 minutes from start to verdict. Density and the inside of
the kit's SRAMs were not checked.
