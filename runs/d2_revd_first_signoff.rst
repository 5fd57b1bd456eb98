Revision D's first sign-off and its power
=========================================

Run D2 is ``make GRADE=revd final`` (eight threads) with the density caps and the gate placement of
run D1, then ``signoff run signoff/idrija_cpr_revd.toml -j 4`` on its layout. The scripts are
those of commit e715152; the same tree stage, rerun at that commit, wrote the same 6_cts.def
byte for byte. The command passed 28 checks and failed only the record check, since
runs/signoff.csv had no row for idrija_cpr_revd yet (a release run with ``--record`` writes it).
Its bench runs read build/revc/cases, revision C's scenario folder, which holds the same files as
revision D's; the first release run found no such folder, and the runs now name build/revd/cases
(run C10):

::

  SIGNOFF FAIL idrija_cpr_revd (not signed off): 28 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, faults
  figures: synth_cells=55690 cell_area_um2=12189 power_mw=87.441 setup_slack_ns=0.013718
    hold_slack_ns=0.002823

.. list-table:: Revision D against revision A (run C9)
   :header-rows: 1

   * - Item
     - Revision A
     - Revision D
   * - Setup WNS, func, SS / TT / FF
     - +13.5 / +172.8 / +245.8 ps
     - +13.7 / +164.5 / +240.6 ps
   * - Hold WNS, SS / TT / FF (uncertainty)
     - +30.3 / +16.6 / +6.7 ps (5 ps)
     - +20.5 / +11.4 / +2.8 ps (10 ps)
   * - Placed cells, cell area
     - 76,398, 10,854.6 um2
     - 88,779, 12,188.7 um2
   * - Static IR drop
     - 2.00% (14.0 mV)
     - 1.13% (7.9 mV)
   * - Power at TT on the workload (estimate)
     - 141.1 mW
     - 87.4 mW

Power. scripts/power_groups.py reads both sign-off folders (the same workload, the same memory
views and the specification's 1.5 mW and 1.0 mW a memory). The memory clock pins' part is each
pin's toggle rate in the workload times the 1.345 pJ that the view charges at each edge:

::

  group (mW at TT)               idrija_cpr  idrija_cpr_revd     change
  clock                                 5.4              5.3       -0.0
  sequential                            9.6              9.5       -0.1
  combinational                         6.0              7.4       +1.4
  macro                               120.1             65.2      -54.9
  leakage                               2.4              2.4       +0.0
  total                               141.1             87.4      -53.6
  memory clock pins                    91.5             36.6      -54.9
    share of total (%)                 64.8             41.8

In the workload a bank's wclk now runs in 57.7% of the cycles and its rclk in 27.1%, against every
cycle before; the plan's steady full-rate tile gives 65% and 33%. Every figure rests on the
memories' typical-only views and is an estimate.

Next causes. From the instance list, after the memory clock pins (36.6 mW) and the memories'
specified 26 mW:

.. list-table:: Revision D's power by cause (instance list, TT, workload)
   :header-rows: 1

   * - Cause
     - mW
     - What would reduce it
   * - Flip-flops, most on stage clocks that run every cycle (crossbar 2.08, merge 2.13, banks 1.78,
       expander 0.97, store 0.92, rate 1.02)
     - 9.5
     - clock gates in the stages' RTL, outside this stepping's change; the enable-muxed flops that
       synthesis could gate draw 1.0 mW in all
   * - Clock tree buffers (697)
     - 4.6
     - a weaker or slower tree, which costs insertion delay and with it setup at the ports
   * - Repair buffers (23,601 of them at placement, 13,770 in revision A)
     - 4.9
     - none: they build every data net to the second stepping's 100 ps
   * - Memory clock buffers, feeds and pads
     - 0.6
     - smaller pin buffers, about 0.2 mW, against a new tree and another routing trial
   * - Memory gates and stage gates
     - 0.1
     - none
   * - Leakage outside the memories
     - 0.06
     - none (the memories hold 2.32 of 2.38 mW)

No fix was taken: each cause that remains is either outside what the stepping may change or would
cost timing margin (the tree), and the one free change is worth about 0.2 mW against a layout at a
routing margin of zero (run D1).

Worst setup paths at SS. scripts/worst_paths.tcl reads a routed layout with its sign-off extraction
and reproduces the command's worst slack exactly on both.

- Revision D: the ten worst endpoints are u_rate.fill_data_q bits from the rate_valid port
  (+13.7 to +17.6 ps). The port's 500 ps input budget leaves 373 ps of path, and 174 ps of it are
  four delay cells (HB1, HB3, HB1, HB1) that hold repair put on the same path, because the port's
  minimum input delay is 0 against the capture register's clock insertion, with 10 ps of hold
  uncertainty. The fill enable's fanout (an INVx6 to 21 loads, a BUFx4 to 16) takes most of the
  rest.
- Revision A of release 1.3 (run C8, whose layout run C9 repeated byte for byte): frag_y[9] to
  u_frag_in.wait_q[0] at +13.5 ps, then frag_x[11] to ready_q (+25.6 ps) and rate_valid to
  u_rate.ready_q (+32.6 ps). The fragment port's 350 ps budget leaves 521 ps for fourteen cells
  of the ready group's logic, four of them complex gates (AO33, AO331, AO332) of 61 to 65 ps each. The
  C7 layout, which had 7.9 ps more, is not kept, so its paths could not be read and the cause of the
  loss is not shown here.

Memory clock leads. The tree stage aims each memory's pins 55 ps ahead of the registers that
launch into it, now through the feed, the gate and the pin buffer. Six of the 18 memories landed
short: banks 7, 12, 0, 5, 8 and 9 lead by 18.9, 24.3, 24.4, 31.2, 31.8 and 33.9 ps at SS (10.7 to
27.6 ps at FF), bank 7 63.9 ps later than aimed. The tap search ranks taps that arrive at least 60,
45, 30 or 15 ps ahead of the aim, which leaves room for the feed buffer and one memory buffer as
in revision A; the gate adds its own delay, so where only the latest taps within reach rank first,
the pins land late. Run D1's first tree, without the caps, landed every memory within 20 ps of the
aim but bank 9 (33.6 ps late). Hold at the memories' inputs is met at sign-off: on the FF extraction
the worst memory input reads +10.2 ps (bank 9, wdata_in[53], with the 10 ps of uncertainty), and
the design's worst hold, +2.8 ps, is scan_in[14] into bank 11's write register. The tree stage
put 3,798 hold cells against 2,906 in run D1. Wider
margins for gated feeds are the fix; they were not tried here, since every change to the tree so
far moved a track of overflow (run D1), and the layout meets every check.

Own checks on this layout: floorplan and scan check, SLVT share (1.1%), hold buffers (2.97% of cell
area), start utilization (46.32%), four-state reset of the synthesized netlist, and the two reset
sweeps and rate_off in the simulator with its exit status counted, all passed. Not run in D2: the
clock slew check, scan shift, hand-off and routing margin, which make signoff runs.
