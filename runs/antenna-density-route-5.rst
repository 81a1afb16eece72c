Stricter antenna deck and density rules on route-5
==================================================

Two rule sets that ``signoff`` does not run were run by hand with KLayout 0.30.8 on the GDS of run
route-5 (ECO variant, the layout of release 1.1). Neither is part of ``make signoff``; both stay on the
list of open items.

Stricter antenna deck
---------------------

The kit's antenna deck counts a gate as protected when any diode is on its net, also one that only a
higher metal joins. A stricter copy, made at run time from the kit's deck, drops that protection, so
that each gate is judged against the cumulative ratio of every metal up to the one being checked::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=fbc.gds -rd topcell=fbc -rd report=antenna.lyrdb

It took 43 min 37 s and 4.7 GB. It marked four gates (two gate shapes each), all under the cumulative
rule ``Ant.b`` up to TopMetal1 and TopMetal2, with these ratios against the limit of 200:

.. list-table::
   :header-rows: 1

   * - gate at (um)
     - cumulative ratio, Metal1 to TopMetal1
   * - 1068.3, 119.6
     - 213.9
   * - 1445.5, 1241.1
     - 201.6
   * - 322.6, 123.2
     - 201.4
   * - 1266.4, 429.5
     - 200.7

Two of them are also marked up to Metal3, Metal4 and Metal5 with the same shapes. The highest ratio is
7% over the limit; none is over 220. No diode was added for them, so they stay open.

Density rules
-------------

The kit's density deck (``density.drc``, 2 threads) took 21 min 20 s and 1.6 GB:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - rule
   * - Activ
     - 39.49%
     - 35% to 55%
   * - GatPoly
     - 23.76%
     - at least 15%
   * - Metal1
     - 39.13%
     - 35% to 60%
   * - Metal2
     - 13.28%
     - 35% to 60%
   * - Metal3
     - 17.61%
     - 35% to 60%
   * - Metal4
     - 11.60%
     - 35% to 60%
   * - Metal5
     - 10.81%
     - 35% to 60%
   * - TopMetal1
     - 10.29%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 25% to 70%

Metal2 to Metal5 and TopMetal1 are under their minimum density over the whole block (``M2.j`` to
``M5.j``, ``TM1.c``), and each of Metal2 to Metal5 has 15 markers of ``M2Fil.h`` to ``M5Fil.h`` (at least 25% of metal and
metal filler in every 800 x 800 um window). The flow places no metal fill, so the block's GDS does not meet the density rules on
its own; TopMetal2 (``TM2.c``) is left to the top. Metal fill is not done.
