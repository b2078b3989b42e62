Test-mode power and IR drop
===========================

The specification shares the static IR drop of each rail as 2% at the top and 1% in each partition, 3% summed, and these limits hold in every mode. Release 1.0 signed them off on the functional workload alone. In MBIST all 30 macros run at once on the core clock, and in scan shift every flop is clocked, since every clock gate opens on ``scan_en``. Both test modes were measured at every level on the release 1.0 build of commit 21ba60c (a copy of its build folder, so that nothing was written into the build itself).

MBIST
-----

The power check of sign-off now takes its mode and bench run from two vars, ``power_mode`` and ``power_workload``, whose defaults are ``func`` and ``test=workload``. ``make mbist-power`` runs ``signoff run signoff/LEVEL.toml --only power,ir -D power_mode=mbist -D power_workload=test=mbist`` for each partition, each into ``signoff-mbist/LEVEL`` of the build folder. The report of each run names what was used::

    pass total: 28.46 mW on the run test=mbist, mode mbist, corner TT

The top needs each partition's MBIST power as ``power.macro_mw``, and a var does not reach a number. A trial with ``macro_mw.inverse_tile = "$tile_mw"`` stopped both checks with ``power.macro_mw: inverse_tile must be a macro of the layout, with a power above zero``, while the same entry as a plain number passed. ``scripts/test_power.py mbist-config`` therefore writes ``signoff-mbist/inverse_engine.toml`` into the build folder. The file includes ``signoff/inverse_engine.toml`` and adds the two partitions' MBIST power from their ``report.json``, after checking that their power check passed. The main configurations and the locked limits are unchanged apart from the two vars.

With the defaults, ``signoff run signoff/seed_engine.toml --only power,ir -j 2`` at commit 2c63156 gave 31.34 mW and drops of 0.30957% and 0.246%, the figures of the release run, so the functional sign-off is unchanged.

Scan shift
----------

The bench of the sign-off can't drive scan shift, so ``make shift-power`` takes the activity from the netlist shift simulation of ``make scan`` on the final netlists (``SCAN_STAGE=final``). The simulation shifts random data at the specification's 10 ns scan clock and writes SAIF once every flop holds shifted data, from the longest chain's length times the period to the end of the run. That window is 644 ns, 64 cycles, at every level. ``scripts/shift_power.tcl`` then reads in OpenROAD the level's final DEF, the kit's TT Liberty (the corner of the sign-off's power), the constraints in the ``scan_shift`` mode, the sign-off's TT parasitics and the SAIF, and reports power. Each SRAM adds the ``macro_mw`` of the level's limits, as in sign-off, and each partition copy at the top draws its own level's shift power, as the top's sign-off counts a partition with its own run. The static drop is solved through the level's grid with sign-off's resistances. A partition is fed over its supply pins and the top at the 108 ``power.sources`` points of each rail. ``scripts/test_power.py judge`` fails the level if the SAIF annotates less than 95% of the cell pins, if the window is under 32 cycles, or if a drop exceeds the level's ``ir_drop_pct``. A missing or unreadable input stops the session or the judge.

To check the solver setup, the top's session was run once with each partition drawing its functional sign-off power. It gave 10.13 mV on VDD and 8.79 mV on VSS, against 10.15 mV and 8.81 mV in the release sign-off. The top's own cells drew 0.97 mW at shift activity there, against 4.5 mW in the workload, which accounts for the small difference.

The simulator escapes dots and dollars in instance names, which OpenSTA's SAIF reader keeps, so only 78.8% of the tile's pins took activity at first. The wrapper now keeps only the escapes of bus brackets. OpenSTA also ignored the activity of the partitions' outputs at the top, because their views give them rising-edge arcs without a flop group, and the top reached only 93.1%. The session therefore reads the partition views with those arcs made plain (the SRAM views stay as they are).

Results
-------

Functional figures are from the release run (``runs/signoff.csv``, whole sign-off). MBIST figures are from ``make mbist-power THREADS=2`` at commit 1e0015a, and scan shift from ``make shift-power THREADS=2`` at commit 2c63156, both on the copy of the release 1.0 build. Drops are of 0.7 V.

.. list-table::
   :header-rows: 1

   * - Level (limit)
     - Mode
     - Power (mW)
     - VDD drop
     - VSS drop
   * - ``inverse_tile`` (1%)
     - func
     - 35.00
     - 0.257%
     - 0.255%
   * -
     - MBIST
     - 28.46
     - 0.259%
     - 0.255%
   * -
     - scan shift
     - 11.84
     - 0.120%
     - 0.118%
   * - ``seed_engine`` (1%)
     - func
     - 31.34
     - 0.310%
     - 0.246%
   * -
     - MBIST
     - 29.85
     - 0.329%
     - 0.246%
   * -
     - scan shift
     - 11.48
     - 0.116%
     - 0.114%
   * - ``inverse_engine`` (2%), all levels
     - func
     - 175.85
     - 1.451%
     - 1.259%
   * -
     - MBIST
     - 149.25
     - 1.180%
     - 1.202%
   * -
     - scan shift
     - 59.81
     - 0.490%
     - 0.461%

The top's drop plus the worse partition's stays under the 3% sum in every mode: 1.76% on VDD in func, 1.53% in MBIST and 0.61% in shift. This sum adds two worst points that need not lie together, so it is an upper bound.

Neither test mode draws more than the workload, because the SRAMs carry most of the power and Liberty gives them the same clock power in every mode. A tile's macros draw 25.99 mW in MBIST and 25.92 mW in the workload, and 9.59 mW at the 10 ns scan clock. The partitions' VDD drop still rises a little in MBIST, from 0.257% to 0.259% in the tile and from 0.310% to 0.329% in the seed, whose worst point is ``sram_clock_buffer_0`` in both runs. The shift run of each level ended as below::

    shift power of inverse_tile: 11.84 mW (cells 2.24, macros and blocks 9.59), activity on 98.9% of 105299 pins (at least 95%), over 644 ns of shift at 10 ns
    shift IR of inverse_tile: VDD 0.84 mV, 0.120% (at most 1%), worst at u_anchor_bank.u_macro
    shift power of seed_engine: 11.48 mW (cells 1.09, macros and blocks 10.39), activity on 96.9% of 52851 pins (at least 95%), over 644 ns of shift at 10 ns
    shift power of inverse_engine: 59.81 mW (cells 0.97, macros and blocks 58.84), activity on 99.9% of 30740 pins (at least 95%), over 644 ns of shift at 10 ns
    shift IR of inverse_engine: VDD 3.43 mV, 0.490% (at most 2%), worst at u_tile1

Failures seen
-------------

``make shift-power-selftest`` runs the tile's check on three bad inputs written into ``scan_final/shift_power/selftest`` of the tile's build folder, and fails unless each one stops it for its own reason. At commit 2c63156 on the copy of the release build all three failed as intended:

- The simulator's SAIF before its names are mended: ``test power: activity on 78.8% of the pins``. Its power was 11.77 mW against 11.84 mW, because the timer fills the missing flop pins with propagated activity, so power alone would not have shown the fault.
- A parasitics file that does not exist: ``shift power of inverse_tile: missing or empty input .../selftest/missing.spef``, and the session exited 1.
- A configuration that includes the tile's and tightens ``ir_drop_pct`` to 0.1: ``test power: VDD drop 0.120% over 0.1%; VSS drop 0.118% over 0.1%``.

Not checked
-----------

- The MBIST figure is the average over the whole ``test=mbist`` run, 10,934 core cycles, of which about 6,640 run MBIST (two passes and one aborted run). The rest are reset, register accesses and the wait after the abort. The bench prints no time that could bound a window, so the power of the MBIST cycles alone was not measured. If the cells drew nothing outside those cycles, the MBIST cycles of a tile would draw about 1.6 mW more than the average (its cells' 2.5 mW over 61% of the cycles).
- SRAM power is Liberty's plus ``macro_mw`` in every mode, so every figure above is an estimate. In shift the macros are never read, yet they still count with ``macro_mw``.
- 768 pins of each partition take no activity in shift. They are the SRAM read data, which stays unknown because no read happens, and the gates it feeds. A further 400 pins of the tile, 891 of the seed and 28 of the top are clock pins that take the scan clock of the constraints instead of the SAIF. They count as unannotated, which leaves the seed at 96.9%, close to the 95% floor.
- In a partition's own shift run its functional inputs are held at 0, while at the top the spine drives them with shifted data. The top counts each partition with its own run, not with its activity in the top's simulation.
- Glitches are not counted (zero-delay simulation), and scan capture was not measured.
- The lead's rerun of ``make mbist-power`` and ``make shift-power`` on the release 1.1 layout is still to come. Both read the whole sign-off's output of each level (``signoff/LEVEL/layout/final.v`` and ``parasitics/TT.spef``), so they must follow it.
