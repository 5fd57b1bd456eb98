Whole sign-off of revision A
============================

Run C3 is `signoff run signoff/idrija_cpr.toml --record -j 4` on the layout built by the flow of
commit 913763e with the color index RTL (the layout of later commits up to the release is the
same, since only scripts outside the flow and documents changed). It took 36 minutes and ended
with SIGNOFF FAIL, 27 checks passed and one failed:

::

  FAIL  crossings    6 of 7 items passed, 168 s
        fail other/gpu_rst_n: gpu_rst_n: matches no crossing that an earlier entry has not taken

The configuration carried an entry for the test-mode bypass of the gpu reset (scheme other) that
run C2's netlist needed, where the bypass mux came out as an OA222 with a consensus term. In the
color index netlist the reset entry takes the whole path, and the stale entry matched nothing. It
was removed, and `signoff run --only crossings` on the same layout then passed 7 of 7.

.. list-table:: Main figures of run C3 (runs/signoff.csv holds them)
   :header-rows: 1

   * - Item
     - Figure
   * - Setup WNS, func, SS / TT / FF
     - +9.4 / +161.3 / +234.2 ps
   * - Hold WNS, SS / TT / FF
     - +29.7 / +17.2 / +4.8 ps
   * - Setup WNS, shift, SS
     - +412.4 ps
   * - Pins over the transition limit
     - none at any corner or mode
   * - Clock slew, worst clock pin (sign-off)
     - 35.6 ps
   * - Clock skew, port skew
     - 42.6 ps, 30.1 ps
   * - Static IR drop
     - 2.01% (14.1 mV)
   * - Power (workload, TT)
     - 140.6 mW, of which 120.1 mW in the memories (estimate)
   * - Router markers, DRC markers beyond a stock block's, LVS
     - 0, 0, clean
   * - Cells after synthesis (sign-off count), placed cells, cell area
     - 54,595, 74,195, 10,607 um2
   * - Die
     - 164.16 x 196.02 um (32,179 um2)
   * - Bench, coverage, mutants
     - fill 128, drain 256, latency 12 cycles; 100% lines, 98.8% branches; 26 of 30, 17 of 20

The repair stage ran on this layout and found nothing to repair (0 instances touched, 44 s).
Not judged by the command: antennas (the kit has none), the scan chains' function (the own scan
shift check), and the clock slew at every clock pin at every corner (the own check).
