top_place_bus_drivers
=====================

The first runs of the top through detailed placement, on the RTL of the day
and a stand-in slice abstract of the planned 158 x 150 um outline. The frame
bus set the worst paths. The same-polarity inverter behind each station flop,
which drives the stretch to the next station, was placed wherever the placer
left room, often far east in the spine, and repair then buffered the wire
around the slices:

.. code-block:: text

   Startpoint: u_fbus_st2.bus_out[64]$_DFF_P_
   Endpoint: u_fbus_st3.bus_out[64]$_DFF_P_
     830.6 1219.6 v _29991_/Y (INVx1_ASAP7_75t_L)
   -1047.1   slack (VIOLATED)

The inverter of bit 321 stood at x = 224.6 um, while its flops stood at
x = 54 um and 58 um.

The fix was in two steps. First, each station's region now also holds the
inverter or buffer that each flop drives onto the bus, and the port buffers
on its side. The regions then overflowed the 13 free rows of a 4 um strip, so
they were widened to the bus plus 48 um each side and the strips raised to
5.4 um. Second, each inner stretch is driven by an x4 cell from its station
and left untouched by repair, because no buffer can stand over a slice.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst frame-bus path (ps)
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - Inverters placed freely (top_place_bus_drivers)
     - -1047.1
     - -1047.1
     - -387,814
   * - Inverters in the station regions (top_place_bus_stations)
     - -88.1
     - -601.0
     - -93,857
   * - x4 drivers, wire left unbuffered
     - met
     - (other paths)
     - (other paths)

The remaining WNS of those runs came from the spine's logic and the core
reset, which top_place_setup_repair covers. The stand-in abstract had no
real slice timing, so the slice ports were not judged here.
