density-tile: the kit's density rules on the tile
=================================================

Sign-off runs the kit's DRC deck without its density rules unless
``[decks] density = true``. To learn where the GDS stands, the route-4 tile
was run once with a configuration that included the tile's own and added that
key (``signoff run ... --only drc``, 10 minutes with ``-j 8``). The
configuration was not committed. Every global density rule failed::

    fail rule/AFil.g: Min. global Activ density [%]: 35.00
    fail rule/M1.j:   Min. global Metal1 density [%]: 35.00
    fail rule/M2.j .. M5.j: Min. global Metal2 .. Metal5 density [%]: 35.00
    fail rule/TM1.c, TM2.c: Min. global TopMetal1, TopMetal2 density [%]: 25.00

The flow places filler cells but no metal or Activ fill, and the tile has no
TopMetal at all, since the top routes over it there. Fill is left to chip
assembly (see the integration notes). The top was not run with the density
rules.
