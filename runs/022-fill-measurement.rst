Release 2.2: densities of release 2.1 and where the fill goes
==============================================================

Before any fill was drawn we measured release 2.1's GDS against the kit's density deck and found out whether
sign-off's extraction sees fill that the database holds. Both decided the shape of the fill stage.

Densities before fill
---------------------

``scripts/density.py`` measured release 2.1's GDS (``build/change/results/final.gds``, 2 threads, 98 s), and the
kit's density deck ran on the same file (``run_drc.py --density_only``, 4 threads, 544 s). The deck prints a
layer's figure only where the layer fails, in the text of its marker, and every such figure equals the script's to
the last digit shown. The deck takes the layout's extent, 2132.16 x 1651.86 um or 3.5220 mm2, as the chip area.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global
     - Deck rule
     - 800 um windows, deck's step
     - 100 um step
     - Deck markers
   * - Activ
     - 32.89%
     - 35 to 55%
     - 31.53 to 34.20%
     - 31.29 to 34.41%
     - AFil.g (32.886)
   * - GatPoly
     - 19.59%
     - at least 15%
     - 18.27 to 20.18%
     - 18.27 to 20.18%
     - none
   * - Metal1
     - 30.94%
     - 35 to 60%
     - 29.86 to 32.99%
     - 29.86 to 33.85%
     - M1.j (30.944)
   * - Metal2
     - 23.58%
     - 35 to 60%
     - 22.56 to 31.23%
     - 22.51 to 32.57%
     - M2.j (23.580), M2Fil.h in 9 windows (lowest 22.556)
   * - Metal3
     - 27.91%
     - 35 to 60%
     - 26.47 to 35.28%
     - 26.47 to 36.31%
     - M3.j (27.909)
   * - Metal4
     - 29.54%
     - 35 to 60%
     - 27.05 to 38.69%
     - 27.05 to 40.34%
     - M4.j (29.544)
   * - Metal5
     - 17.79%
     - 35 to 60%
     - 15.57 to 21.27%
     - 15.57 to 22.05%
     - M5.j (17.788), M5Fil.h in 20 windows (lowest 15.571)
   * - TopMetal1
     - 6.60%
     - 25 to 70%
     - 5.68 to 7.00%
     - 5.41 to 7.00%
     - TM1.c (6.595)
   * - TopMetal2
     - 5.66%
     - 25 to 70%
     - 5.66 to 6.05%
     - 5.66 to 6.05%
     - TM2.c (5.659)

Area free for fill
------------------

The fill stage's first run gave the area that the plan's keep-outs leave on each layer (die 3.5220 mm2).

.. list-table::
   :header-rows: 1

   * - Layer
     - Keep-outs
     - Free (mm2)
     - Of the die
   * - Activ, GatPoly
     - halo rings and the area outside the rows only, 2 um edge strip, the kit's spacings to Activ, GatPoly,
       Cont and NWell
     - 0.2568, 0.0521
     - 7.29%, 1.48%
   * - Metal1 to Metal4
     - 1.5 um from drawn metal of the layer, none over the macro views
     - 0.2797, 0.2619, 0.1912, 0.4225
     - 7.94, 7.44, 5.43, 12.00%
   * - the same, closer pass
     - 0.45 um from drawn metal, 1.5 um from clock and bank read nets, less the first pass's fill
     - 0.4576, 0.5525, 0.4386, 0.4600
     - 12.99, 15.69, 12.45, 13.06%
   * - Metal5
     - as above, over the macros too; closer pass
     - 0.9411; 0.8926
     - 26.72%; 25.34%
   * - TopMetal1, TopMetal2
     - 3.5 um from drawn top metal, 5 um from the supply taps and edge straps
     - 2.6257, 2.6692
     - 74.55%, 75.79%

Much of the closer pass's free area is slivers between wires, narrower than a 1 um fill square with its two gaps,
so only part of it takes fill.

Activ
-----

Unfilled Activ is 1.1582 mm2 (32.89%), close to the plan's estimate of 32.6% from the kit's views, and 35% needs
1.2327 mm2, a gap of 0.0745 mm2. The twelve 10 um halo rings hold 0.2185 mm2. Two columns of 3.4 um squares at
0.43 um spacing put 0.1161 mm2 of Activ into them (10,459 squares, 53% of the ring area), which alone closes the
gap (36.19%), and the strip outside the rows adds 0.0339 mm2. One column of the kit generator's pattern would have
given about half of the halo figure, short of the gap.

Sign-off's extraction and fill
------------------------------

``make fill-extraction-case`` writes a 180 um Metal3 net and 5 x 2 um squares every 6 um above and below it
(``tests/cases/fill_extraction_case.py``), and extracts each variant with the kit's rules as sign-off does
(OpenRCX, the same rules file, read from the database):

::

    none         14.06 fF
    fill_0p42    14.06 fF
    ground_0p42  26.19 fF
    ground_1p5   15.80 fF
    the extraction ignores fill held by the database and counts the same fill as grounded metal

The squares as fill of the database (DEF FILLS, 0.42 um from the wire) leave the net's capacitance as it is, while
the same squares as shapes of the ground net add 12.13 fF at 0.42 um and 1.74 fF at 1.5 um. Sign-off would
therefore time a database with fill as if it had none. The fill goes into the GDS alone, the fill stage saves
release 2.1's database unchanged as its own, and the project times the fill itself with the fill as grounded
metal (record 023). The target fails if a later extraction starts to count the database's fill, so that the
choice is made again.
