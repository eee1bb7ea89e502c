Technology set-up
=================

Every tool of the flow reads ASAP7 from one library set in ``build/tech``,
which holds the kit without its SLVT cells. An SLVT cell therefore cannot be
picked by synthesis or by repair, and a GDS that named one would not merge.
The set is part of the hand-off, so that the chip's own flow can read the
same cells.

Running it
----------

::

    make tech

This runs ``flow/tech/noslvt.py --out build/tech`` on the ASAP7 platform of
the installed flow (``$FLOW_HOME/platforms/asap7``, or ``--kit DIR``). It
takes a few seconds, empties ``build/tech/asap7`` first and is redone
whenever the script changes. Nothing of the kit is copied into the
repository.

What it removes and keeps
-------------------------

The platform is mirrored file by file, as symbolic links into the kit, with
three exceptions:

- Files whose name marks them as SLVT are left out: the SLVT cell LEF and
  GDS, the SLVT Liberty of every cell group at SS, TT and FF (the three
  placeholder SLVT flip-flop files too) and the synthesis maps for SLVT
  adders, clock gates and latches. On the installed kit that is 29 files.
- LEF files that hold cells of several flavours are written again without
  their SLVT macros. On the installed kit, four flip-flop LEFs lose 13
  macros between them.
- Everything else is kept as it stands (168 files on the installed kit):
  RVT and LVT cells at every corner, the SRAM-flavour cells, the technology
  LEF, the ``fakeram`` views, the router and extraction rules and the
  KLayout technology. Keeping LVT gives repair a faster cell where RVT misses
  timing, and the RVT share is checked separately.

The script also writes one Liberty list a corner (``liberty_SS.txt``,
``liberty_TT.txt``, ``liberty_FF.txt``): the AO, INVBUF, OA, SEQ and SIMPLE
groups in RVT and LVT, with ``fakeram_256x64.lib`` last. Synthesis reads the
SS list, and the router, the views and flat timing read each list at its
corner.

The fast SIMPLE RVT Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit carries the SIMPLE RVT cells at FF under two names,
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` and
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``. The first is a symbolic
link to the second, so both names give the same file, and that file's
library is called ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``. The tools read
them as follows:

.. list-table::
   :header-rows: 1

   * - Tool
     - Reads at FF
   * - Synthesis
     - neither (SS only)
   * - Router, clock tree and repair, views, flat timing
     - both names from ``liberty_FF.txt``, 211120 first, so the same file
       twice
   * - Sign-off command
     - the 211120 name, from the kit itself

Every tool therefore times the fast corner from the same data. Reading the
file twice draws the timer's duplicate-library warnings and changes no
figure. The set keeps both names because the lists take every file of the
kit whose name matches a group.

How the result is checked
-------------------------

- The script reads every cell name in every Liberty, LEF, GDS and Verilog
  file of the new set, and stops without writing ``build/tech/manifest.json``
  if an SLVT cell is left. ``make tech-test`` runs it on a small kit whose
  RVT-named Liberty holds an SLVT cell, and must see it refused.
- ``build/tech/manifest.json`` lists each file with its SHA-256, its link
  into the kit, and its cells by flavour, and each file that was left out
  or filtered. Two builds on the same kit give the same manifest.
- The sign-off command reads the technology and cell LEFs and the cell GDS
  from ``build/tech`` (``[platform]`` in ``signoff/*.toml``), so an SLVT cell
  in a layout has neither LEF nor GDS there.
- ``make vt-mix`` counts the cells of every netlist and GDS by threshold and
  fails on any SLVT instance; its report on the final layouts is
  ``runs/vt_mix.rst``.
