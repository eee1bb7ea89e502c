DRC review draws of both levels
===============================

The sign-off command's DRC runs the flow's KLayout deck on drawn windows of
10 um: 36 of the slice's 156, and a fifth (330) of the top's 1,650. One draw
once passed a slice whose SRAM supply vias broke M4.W.3 everywhere
(``runs/route_top_3.rst``), so both levels had review draws with other
seeds, ``signoff run signoff/LEVEL.toml --only drc --seed N`` each in its
own folder (``make drc-draws``).
``scripts/drc_windows.py`` places each draw's windows by the vias in its
clips and counts the windows that the draws covered together; it fails on
any judged marker.

Release layouts
---------------

Release 1.1's layouts are byte for byte release 1.0's
(``runs/signoff_clean_3.rst``), so the draws below cover both releases.
Each seed ran as ``make drc-draws DRC_LEVELS=LEVEL DRC_SEEDS=N`` with its
own job count, and the summaries join the seeds with a sign-off draw by the
command that ``make drc-draws`` runs (``scripts/drc_windows.py``), with the
draw folders named as below.

The slice's draws read the GDS of a clean build of commit 51b89ad (release
1.0), whose 22 layout and hand-off files are byte for byte those of the
release 1.1 clean build. They ran with four jobs each while the
clean-checkout run and other draws shared the machine, and their sign-off
draw is the release 1.1 clean run's own.

The top's draws read the GDS of a later build of the same design files,
made stage by stage with the layout steps' fixed thread counts, because the
machine restarted and the first build folder was lost. The four layout
pictures drawn from that build were byte for byte the committed ones.
Seeds 11 to 13 had first run on the lost build, with no judged marker, but
their folders went with it before the summary was made, so all four seeds
ran again, two at a time on seven jobs each. The release 1.1 clean run's
own draw of the top passed (``runs/signoff_pbf.txt``), but its folder was
lost as well. In its place the summary takes the sign-off command's draw
without a seed, run alone on the later build
(``signoff run signoff/pbf.toml --only drc -j 13``).

Slice, the release 1.1 sign-off run's own draw and seeds 11 to 14, four jobs each::

    pbf_slice: 13 x 12 windows of 10 um
          sign-off: 36 windows, 36 not drawn before, 0 judged markers, 22250 stock markers, drc pass, 1546.0 s
           seed_11: 36 windows, 19 not drawn before, 0 judged markers, 23506 stock markers, drc pass, 803.2 s
           seed_12: 36 windows, 6 not drawn before, 0 judged markers, 22537 stock markers, drc pass, 840.5 s
           seed_13: 36 windows, 7 not drawn before, 0 judged markers, 22279 stock markers, drc pass, 1133.1 s
           seed_14: 36 windows, 8 not drawn before, 0 judged markers, 21983 stock markers, drc pass, 940.7 s
      together: 76 of 156 windows (48.7%)
      ......#....#.
      .#....#..##.#
      ...#.....###.
      ......#.#####
      ..#####..#.#.
      ...#.#..#####
      .........####
      ....#.#.#####
      .##.#.#..###.
      ..#######..##
      #####.###..#.
      .#######...##
    PASS drc draws: 5 draws of pbf_slice, no judged marker

Top, the sign-off command's draw without a seed and seeds 11 to 14, seven
jobs each (13 for the first)::

    pbf: 55 x 30 windows of 10 um
          sign-off: 330 windows, 330 not drawn before, 0 judged markers, 287420 stock markers, drc pass, 1756.5 s
           seed_11: 330 windows, 194 not drawn before, 0 judged markers, 294272 stock markers, drc pass, 3476.3 s
           seed_12: 330 windows, 139 not drawn before, 0 judged markers, 290326 stock markers, drc pass, 3402.0 s
           seed_13: 330 windows, 121 not drawn before, 0 judged markers, 286139 stock markers, drc pass, 2888.5 s
           seed_14: 330 windows, 102 not drawn before, 0 judged markers, 284779 stock markers, drc pass, 2877.8 s
      together: 882 of 1650 windows (53.5%)
      ..#.#....#.#####..##...####..#....#..#####..#.#...#####
      .....#.##..#..#.#.#...#...#....#####....#..#...#.###..#
      ..##.##....#..#...#.#.###.#..#.#..#.#......#.###.###..#
      ####.###..#...#.#..##.#...#.#...###.#.#...##..#..#....#
      ##............#..#....#...####.......#.#.#.#..#.#..#..#
      #...#.##....#..##......###...#.#.....###.#...##...#....
      #..#.#.#...####.####...#.##..#.##.###..##.....#....###.
      .##......#.#.####...#.......##.####.#..#####..#....###.
      #....#.#...#.####........##..#..##.###.#..##.###.##..#.
      #....#.##.#..##....#.#.##..####...##..###...#.#.#..#...
      #.####....###...#...##.##########....####.#...########.
      .#.#..###########.###.##############.#####..#.##.#..#..
      ##..###.#########################################.#####
      .#.##.....#####..###############.#.########.##.#.#...##
      ....#.#.####....###..#.#################.#####.#.######
      ##...#########.#.##..##########..#####.#####.##..##..##
      ##.####.###...###########################.##.#....##..#
      ##.###############################################.####
      .#.#....##.#.#####.##.#########.#######.#.#.#....####.#
      ##..##..#..#.#..###.#.###########...##..###.##.#####...
      .##..##.###.##.###.#...######.....##...##.##.#....#....
      ###...#..###...#....#....#.#.#....#.##....###.#....#...
      #.....##..#.#.....#...#...#.##.#.#..##....###.##.#.....
      ##...####.#......#..#..#.###.###..###.#.###.#.##...#...
      ....#.####....#.##..#.##...##.#..#....#....#...#...##..
      ########.#..####.##........###.###...#.#...###.##...#.#
      #....#.#.###..#.##.##..##....#.#..#..##..#.##.##...#...
      #.##.#.##......#.##.#..#..###..#.....##.#..##.##.#.....
      #.###......#.####...#...#.##.#.#.#...##..........#.##.#
      #####......#####.##.#.#.#######.........######.........
    PASS drc draws: 5 draws of pbf, no judged marker

The draw without a seed found the same 287,420 stock markers as the
release 1.1 clean run's own draw (``runs/signoff_pbf.txt``), as the same
windows on the same layout must.

No draw found a judged marker. Together the draws covered 76 of the
slice's 156 windows (48.7%) and 882 of the top's 1,650 (53.5%), marked
``#`` in the maps above (north at the top, west on the left). The top's
spine is nearly all covered. The other windows of the release layouts were
not checked for DRC at either level. A top draw took 48 to 58 minutes on
seven jobs, two draws at a time, and 29 minutes on 13 jobs alone.

Frozen layouts
--------------

The draws below ran before release 1.0, on the frozen layouts. The top's
draws read the GDS of the stage-by-stage build, which is byte for byte that
of the clean build of commit 3d51fe2 (``runs/signoff_clean_1.rst``). The
slice's draws read the GDS of the first clean build (commit a9729c1), whose
DEF is byte for byte that of 3d51fe2 and whose GDS differs from it only in
date stamps, which the GDS writer has left out since.

Result
~~~~~~

No draw found a judged marker. Each draw's stock markers, which lie in the
deck's rules that stock blocks break too and are not judged, are counted
below.

Slice, the sign-off run's own draw and seeds 1 to 5::

    pbf_slice: 13 x 12 windows of 10 um
          sign-off: 36 windows, 36 not drawn before, 0 judged markers, 22429 stock markers, drc pass, 1259.4 s
            seed_1: 36 windows, 20 not drawn before, 0 judged markers, 22493 stock markers, drc pass, 668.8 s
            seed_2: 36 windows, 9 not drawn before, 0 judged markers, 22736 stock markers, drc pass, 1092.1 s
            seed_3: 36 windows, 6 not drawn before, 0 judged markers, 22859 stock markers, drc pass, 1110.5 s
            seed_4: 36 windows, 4 not drawn before, 0 judged markers, 22964 stock markers, drc pass, 2217.7 s
            seed_5: 36 windows, 4 not drawn before, 0 judged markers, 23551 stock markers, drc pass, 2289.8 s
      together: 79 of 156 windows (50.6%)
      ..#........##
      ..#.......##.
      ..##.....###.
      ....#.#.#####
      ..#####..###.
      .#.#..#.#####
      .........####
      .#....#..###.
      ###.###...##.
      ..########.#.
      .########..##
      ..######..###
    PASS drc draws: 6 draws of pbf_slice, no judged marker

Top, the sign-off run's own draw and seeds 1 to 4::

    pbf: 55 x 30 windows of 10 um
          sign-off: 330 windows, 330 not drawn before, 0 judged markers, 289672 stock markers, drc pass, 3446.1 s
            seed_1: 330 windows, 190 not drawn before, 0 judged markers, 288971 stock markers, drc pass, 6289.5 s
            seed_2: 330 windows, 144 not drawn before, 0 judged markers, 290471 stock markers, drc pass, 3425.5 s
            seed_3: 330 windows, 119 not drawn before, 0 judged markers, 292205 stock markers, drc pass, 6538.6 s
            seed_4: 330 windows, 95 not drawn before, 0 judged markers, 284793 stock markers, drc pass, 3335.0 s
      together: 872 of 1650 windows (52.8%)
      .....#..#..###.##.#....#.##..###.....####.#####...####.
      .#.#.#.##..#.#.#####..#.#.#....#.##....##.##..##..#....
      #.#.....#.#.#.....###.###.#..#...####..#..##..##.#..#..
      ##...#.##......##..##..#..#.........#..##..#.###..#....
      .#.#.....##..#..#.#.#.....#........####..####.##.#.#.#.
      ..#.#....##.#.....#.#...#........#...#.#.###.##..#..#..
      ..........#.##...####...###..#.##.####.....#...#...##..
      ..##..#....#...##.........#.##.#.#.##.##.#...##...#..#.
      .##...#.#.#..##.#...#.##..#..#..#.#.##.........#.##.##.
      #..#..#.#.#..#.....##...##.#.#..#......##...#..#.#.#...
      ....#.#....#.#.#....###.########...##.#####.#..###.###.
      #.##.###.#.##########.####################.#.###.#####.
      ######################################################.
      ##.####...#.###.##################.#######..####.#####.
      #....#.##.####.#.##..####################....#.#..#.##.
      ###..###.###.######.#######################..##.####.#.
      ###.##.#..################################.#....##..##.
      ####.#################################################.
      ##..####.##.########.##########.##.#.#.#..##.#..#.#....
      .#.#.....#.#.####...#..#########..#....###...##.#......
      #.##.####.#.#..##.......#####..#.##...###...##....#..#.
      .##.#..#.#.####...#....##...#.....##.#.#...##..#...#.#.
      .###.#......#.##..#.#.##...#####.....##..##.#.##......#
      ..##.#.##.......###.#.#...###..#..#.#.....###.##...#...
      ##....#..#...#..#..##.###..#.......##.##..#......#...#.
      .######.##..###..##....#...#.#..##.#..#....###.####.##.
      #.#..#..#.....####.##.#.#..#.###......##...##..#.###.#.
      ..#....#.#.#...##.#.#..#..##...#..#...##....#....#...#.
      ########.#....#...#......##..###..#.##.#.#.....#.#.#.#.
      ######..#..#..##.....##.########..#..###.######...#.##.
    PASS drc draws: 5 draws of pbf, no judged marker

The draws favour some windows, so each new seed adds fewer: the slice's
fifth review draw found 4 windows not drawn before, and the top's fourth
95. Together with the sign-off runs' own draws (``runs/signoff_clean_1.rst``)
they covered 79 of the slice's 156 windows (50.6%) and 872 of the top's
1,650 (52.8%), marked ``#`` in the maps above (north at the top, west on the
left). The top's spine, where its own cells and wires stand, is nearly all
covered. The other windows were not checked for DRC at either level.

Run times
~~~~~~~~~

A top draw took 105 to 109 minutes at four jobs and 56 to 57 minutes at
six, while the clean-checkout run and CI shared the machine, and a slice
draw 11 to 38 minutes. DRC is the longest check of a top sign-off run.
