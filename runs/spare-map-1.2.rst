Spare map after the release 1.2 ECO
===================================

Release 1.2 adds STATUS[12] INPUT_LATE to the frozen 1.1 top by rewiring spare cells in the metal layers (``flow/eco/input_late.tcl``). The spare map in ``doc/spare_map.rst`` showed only free groups, and its check failed on any spare input off its tie net, so it could not be made from the top after the change. ``scripts/spare_map.py`` now maps the used and free spares of such a level, and the partitions' maps and checks stay as they were.

Change
------

- A level named with ``--changed`` (``SPARE_CHANGED_LEVELS``, by default ``inverse_engine``) may have used spares. A spare counts as used once any input has left its group's two tie nets or any output is wired. The map then lists every used cell with its type, the Liberty function of its wired outputs, its inputs (those still on a tie net are named low or high) and the nets its outputs drive, and the free cells of every group by index.
- On a changed level the map still fails on an output that drives a tie net, a tie net that reaches a cell outside its group, and an input of a used spare that is on no net.
- The partitions are checked as before: an input off its tie net or a wired output fails the map.
- The top's DEF is ``SPARE_DEF_inverse_engine``, by default ``build/eco/final.def``. The partitions' DEFs follow ``TABLES_DEF`` as before.

Run
---

On the release 1.2 ECO build (``build`` pointing at the ECO build on the frozen 1.1 layouts of commit 0c8a893), with the sources of this change::

    make spare-map
    make spare-map-selftest SPARE_SELFTEST_DIR=<scratch folder>

The DEFs read had these SHA-256 sums. The partitions' are those of release 1.1 in ``runs/frozen-1.1.sha256``:

.. list-table::
   :header-rows: 1

   * - DEF
     - SHA-256 (first 16 digits)
   * - ``build/inverse_tile/final.def``
     - 432bcdd6afa735d3
   * - ``build/seed_engine/final.def``
     - 1b878ee075791b4b
   * - ``build/eco/final.def``
     - 5647c676dd77c340

::

    spare map: inverse_tile 13 groups, 234 cells, reach 22.1 um
    spare map: seed_engine 8 groups, 144 cells, reach 28.1 um
    spare map: inverse_engine 6 groups, 108 cells, reach 95.5 um, 14 used: spare_2_0 spare_2_1 spare_2_2
        spare_2_4 spare_2_8 spare_2_12 spare_2_14 spare_2_15 spare_3_0 spare_3_2 spare_3_4 spare_3_5 spare_3_11 spare_3_14

.. list-table:: Spares of the top after the ECO
   :header-rows: 1

   * - Group
     - Placed for
     - Used
     - Free
   * - ``spare_2``
     - ``registers``
     - 8 (INVx1 twice, BUFx2, NOR2x1, AO21x1, AOI22x1, SDFHx1, DFFASRHQNx1)
     - 8
   * - ``spare_3``
     - ``mbist``
     - 6 (INVx1, BUFx2, NOR2x1, AND2x2, AO32x1, SDFHx1)
     - 10
   * - four other groups
     -
     - 0
     - 16 each

The fourteen used cells are exactly the spare instances that the ECO's change list (``build/eco/eco_changes.txt``) names, and the same fourteen that the top's picture rings (``runs/layout-pictures-1.2.rst``), which finds them by the same rule in OpenROAD. The partitions' sections of the map are the same as before, line for line. The generated comment now names each DEF, and the introduction says how a used spare is told.

Note that the ECO changed while this record was made. An earlier ECO DEF of the same build gave 12 used cells (without ``spare_2_2`` and ``spare_3_2``), and the map must be made again from the DEF of the release.

Self-test
---------

``make spare-map-selftest`` runs three copies of the tile's DEF:

.. list-table::
   :header-rows: 1

   * - Copy
     - Must
     - Seen
   * - ``spare_0_0/Y`` added to the tie net ``spare_0_low``
     - fail as a partition
     - ``spare_0_0/Y is an output on spare_0_low``, exit 1
   * - ``spare_0_1/A`` moved from ``spare_0_low`` to a new net ``spare_selftest``
     - fail as a partition
     - ``spare_0_1/A is on spare_selftest, not on a tie net of its group``, exit 1
   * - the same copy read with ``--changed inverse_tile``
     - pass, with ``spare_0_1`` alone used and its input on ``spare_selftest``
     - ``13 groups, 234 cells, reach 22.1 um, 1 used: spare_0_1``, and ``spare_0`` lists the other 15 cells as free

Failures seen on bad inputs:

- With the script's moved-input test removed (a copy in a scratch folder, run through ``SPARE_MAP``), the self-test failed at the second copy, which then passed as a partition.
- With a copy that counts only wired outputs as use, the self-test failed at the third copy: ``0 used: none``.
- A copy of the ECO DEF with ``spare_3_4/B`` taken off its net failed the map: ``inverse_engine: spare_3_4/B is a used spare's open input``.

Not checked
-----------

- The map says which spares are wired, not that the wiring is the intended logic. That is for the ECO's equivalence and bench runs.
- The function column is the cell's Liberty function, not the function left by inputs that stay tied (for example the flops' SE and SI held low).
