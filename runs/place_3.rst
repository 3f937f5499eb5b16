Placement 3: SRAM supplies and the top bit of the read pointer
==============================================================

This was the first run of ``make flow-ci``. Placement passed, and the supply check then failed::

   [WARNING PSM-0038] Unconnected shape on net VDD at (38.986um, 18.057um) - (45.586um, 18.345um), layer: M6.
   [WARNING PSM-0039] Unconnected instance g_lane\[0\].u_lane.g_grid\[1\].u_ram.u_macro/VDD at location (42.034um, 18.048um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Each SRAM had its own grid of M5 and M6 straps joined to its M4 pins, and the core grid's straps stopped at the
SRAM's halo, so every SRAM and its straps formed an island. The SRAM grid now has connections only: the core's M5
straps, at a 5.4 um pitch, cross each SRAM (8.36 um wide) and join its M4 supply pins, and the M6 to M9 mesh
above is continuous. The grid rebuilt on this placement passed ``check_power_grid`` on VDD and VSS.

Timing at the slow corner left one path on mac_clk::

   Startpoint: u_fifo.pop_pointer_q[7]$_SDFFE_PP0P_ (clocked by core_clk)
   Endpoint: u_fifo.u_read_gray_sync.meta_q[7]$_DFF_P_ (clocked by mac_clk)
   -161.9   slack (VIOLATED)

The top bit of a Gray count equals the binary count's, so synthesis kept one register for both, named after the
binary read pointer, and the crossing exception, written from ``u_fifo.read_gray_q*``, did not cover it. The
timer then timed it as an ordinary path between unrelated clocks. The pointer and handshake exceptions are now
taken from the launching clock to the first stage of each synchronizer, which covers whatever register synthesis
keeps.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After (placement 4)
   * - check_power_grid VDD, VSS
     - fail
     - pass
   * - mac_clk setup WNS (ps)
     - -161.9
     - see placement 4
