Bank pin edge and the top grid
==============================

Of the 2,186 router markers of run R1, 2,149 sat between x = 137.16 and 137.4 um, the pin edge of
the column that holds banks 8 to 11. The memories' M4 supply pins stop 48 nm inside the pin
edge. For that column the nearest M5 track that lands on the signal pins fell 8 nm inside the
edge (137.196 um against 137.204 um), so the M4 pads of the pin vias came 17 nm from the supply
pins against a 24 nm spacing rule. The other three columns had a track 4, 6 and 18 nm outside
their edge and were clean. The 86 M6 shorts came from nets crowding the one usable via track at
that edge. Moving every bank register to its memory's pin edge, tried first, had made it worse
(1,453 tracks of overflow, 2,814 violations).

The floorplan now steps each bank column west by whole sites until an M5 track lies 2 to 20 nm
outside its pin edge (banks 8 to 11 moved 0.108 um), keeping every channel at 15.1 um or wider.
The grid gained M8 straps at a 10.8 um pitch and M9 straps at 10.8 um over the bank field, which
adds vias from M7 up over the memories without taking signal tracks. The clock tree's late-clock
step now removes a buffer again if it would put a port register more than 40 ps from the mean
clock arrival.

.. list-table:: Trial run in a separate work tree, sign-off checks routing, ir, clocks, electrical
   :header-rows: 1

   * - Item
     - Run R1
     - Run R2
   * - Router markers
     - 2,186
     - 0
   * - Global route overflow
     - 8 to 9 tracks
     - 105 to 194 tracks, all with free tracks nearby
   * - IR drop, VDD and VSS
     - 3.18% and 3.195%
     - 2.35%
   * - Port skew, func, SS
     - 58.98 ps
     - 29.5 ps
   * - Setup, func, SS
     - +8.7 ps
     - -274 ps, 156 endpoints
   * - Hold, FF
     - +3.1 ps
     - -2.8 ps, 2 scan inputs of bank 8
   * - Slew over 150 ps, SS
     - 62 pins
     - 1,089 pins

Setup and slew are worse because the netlist changed (the reset and scan changes of commit
7098059) and the router now sends some nets on long detours, for example net36847, about 20 um
from driver to load in a straight line, routed down to y = 0.4 um and back. That congestion
between the rate memories, the centre and the field, or a repair after routing with an
incremental route, is the next work. The changes went into commit 5824f69.
