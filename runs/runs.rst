Runs
====

Each row is one run of the flow on the SMC RTL at five lanes, unless the row says otherwise. Timing is setup at
the slow corner with the placement's wire estimate and ideal clocks; hold is from ideal clocks as well. Overflow is
the global placer's final overflow. No run has been routed yet, so there is no DRC count. Area is that of cells
and SRAMs by their LEF sizes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS core / mac (ps)
     - TNS core / mac (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, 5 lanes
     - netlist
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 7,866.8 (Liberty)
     - synth_lanes
   * - synthesis, 4 lanes
     - netlist
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 7,133.7 (Liberty)
     - synth_lanes
   * - placement 1
     - detailed placement failed (DPL-0033)
     - not timed
     - not timed
     - not timed
     - not read
     - none
     - not read
     - place_1
   * - placement 2
     - detailed placement failed (DPL-0033), timed after a soft-region retry
     - -1079.1 / -1035.5
     - -5,387,150 / -300,711
     - +5.4 / -22.3
     - not read
     - none
     - 8,193
     - place_2
   * - placement 3
     - placed, supply check failed
     - +243.5 / -161.9
     - 0 / -161.9
     - +10.5 / -22.3
     - not read
     - none
     - 8,193
     - place_3
   * - placement 4
     - placed, all flow checks pass
     - +255.2 / +785.6
     - 0 / 0
     - +8.5 / -22.3
     - 0.194
     - none
     - 8,193
     - place_4
   * - flow checks on a turned SRAM and a misnamed constraint
     - both checks fail as intended
     - none
     - none
     - none
     - none
     - none
     - none
     - checks_bad_input
