Layout pictures of release 1.2
==============================

The pictures in the README and in ``runs/`` were drawn from the closure layout before the spare cells were placed. Release 1.2 is the frozen 1.1 layout of every level with a metal-only change of the top, so they are drawn again from the released DEFs: the partitions from their 1.1 final DEF, which release 1.2 keeps, and the top from the DEF after the ECO.

How they are drawn
------------------

``make pictures`` (``mk/pictures.mk``, one level with ``make pictures-LEVEL``) reads ``PICTURE_SOURCE_LEVEL/final.def`` in OpenROAD offscreen (``scripts/layout_picture.tcl``) and averages the picture down with ``scripts/shrink_png.py``, by 2 for a partition and by 4 for the top as before. The sources are by default ``build/inverse_tile``, ``build/seed_engine`` and ``build/eco``. Like the tables, the target names no layout file as a prerequisite, so it never starts a layout stage, and it fails on a missing DEF.

- The picture covers the die and a margin of 2.5% of its longer side for the pins, at 0.15 um a pixel. Because the area is fixed, a cell's pixel follows from its DEF position.
- A spare is ringed in yellow when an input has left its group's tie nets or an output is wired, the rule of the spare map (``runs/spare-map-1.2.rst``). The cells of one group lie within about 2 um, so their rings merge into one per group.
- ``shrink_png.py`` fails when the small PNG is over ``PICTURE_LIMIT_KB`` (300 kB).

The older target ``picture-LEVEL`` of ``mk/backend.mk`` still draws ``build/LEVEL/final.def``, which for the top is the layout before the ECO.

Run
---

On the release 1.2 ECO build (``build`` pointing at the ECO build on the frozen 1.1 layouts of commit 0c8a893), with the sources of this change, into a scratch folder first and then copied to ``runs/``::

    make -j 3 pictures PICTURE_DIR=<scratch> PICTURE_OUT=<scratch>/runs

The DEFs are those of the spare map (SHA-256 ``432bcdd6afa735d3`` tile, ``1b878ee075791b4b`` seed, ``5647c676dd77c340`` top after the ECO). The whole run took 22 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Drawn (pixels)
     - PNG (pixels)
     - PNG (kB)
     - Spares ringed
   * - ``inverse_tile``
     - 889 x 560
     - 444 x 280
     - 40.0
     - 0
   * - ``seed_engine``
     - 604 x 547
     - 302 x 273
     - 28.8
     - 0
   * - ``inverse_engine``
     - 2,745 x 1,437
     - 686 x 359
     - 24.0
     - 14

The fourteen ringed cells of the top are the same instances that the spare map lists as used. The drawn sizes are the die with its margin at 0.15 um a pixel (top 411.9 x 215.6 um, tile 133.4 x 84.1 um, seed 90.7 x 82.1 um).

.. figure:: inverse_engine.png

   ``inverse_engine`` as released in 1.2, the ECO on 0c8a893, drawn by ``make pictures`` from ``build/eco/final.def`` (``PICTURE_SOURCE_inverse_engine``). The rings mark the used spares of groups ``spare_2`` (north-west) and ``spare_3`` (west end of the spine).

.. figure:: inverse_tile.png

   ``inverse_tile`` as released in 1.1 and kept in 1.2 (frozen at 0c8a893), drawn by ``make pictures`` from ``build/inverse_tile/final.def`` (``PICTURE_SOURCE_inverse_tile``).

.. figure:: seed_engine.png

   ``seed_engine`` as released in 1.1 and kept in 1.2 (frozen at 0c8a893), drawn by ``make pictures`` from ``build/seed_engine/final.def`` (``PICTURE_SOURCE_seed_engine``).

Checks
------

The size limit was seen to fail: ``make pictures-inverse_engine PICTURE_LIMIT_KB=10`` stopped with ``inverse_engine.png: 24.1 kB, over the limit of 10 kB``, and a source folder without a DEF stopped with ``pictures-inverse_engine: no <folder>/final.def``.

Not done
--------

- The ring positions were not compared with a zoomed picture of the cells. Taken back to microns, the rings' mean positions are (42.8, 138.6) um for ``spare_2`` and (56.0, 105.7) um for ``spare_3``, within 0.3 um of the group centres in the spare map.
- The ECO changed while this record was made. An earlier ECO DEF of the same build gave 12 rings. The top's picture must be drawn again from the DEF of the release.
- The congestion map ``inverse_engine-congestion.png`` (``runs/top-congestion.rst``) was not redrawn. It is a global route of the route stage's input of the closure layout, not a picture of a released layout, and its record's tables come from the same run. The ECO leaves placement as it was, but the 1.1 spare cells changed it against that closure layout.
