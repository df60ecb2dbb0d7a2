Release 1.5 runs
================

Release 1.5 is release 1.4's design laid out again under SRAM timing that is scaled to SS and FF
from the kit's own cells (*rANS latent decoder: block plan*, *Timing plan*, *Corners and
derates*, and *SRAM timing at the corners (release 1.5)*). Slacks are the flow's own timer
unless a line says sign-off.

Report: the SRAM scaling and releases 1.0 to 1.4 under it
---------------------------------------------------------

``make sram-scaling`` gave the derates of the plan's table, over the box as widened after run 4 (data
slew from 4 ps, read load to 8 fF), which left every derate as it was. Its report
(``build/sram_corners/sram_scaling.txt``)::

    box: clock slew 15.0-45.0 ps, data slew 4.0-120.0 ps, read-data load 0.50-8.00 fF
    clock to output SS: ratio 1.211 to 1.617 over 816 points; least BUFx6f_ASAP7_75t_SL A->Y cell_fall at (120.0 ps, 2.88 fF), greatest DFFHQNx3_ASAP7_75t_SRAM CLK->QN cell_fall at (15.0 ps, 8.00 fF)
    clock to output FF: ratio 0.668 to 0.843 over 816 points; least DFFHQNx3_ASAP7_75t_SRAM CLK->QN cell_fall at (15.0 ps, 8.00 fF), greatest BUFx6f_ASAP7_75t_SL A->Y cell_fall at (120.0 ps, 2.88 fF)
    setup           SS: greatest fit 1.589 (DFFHQNx1_ASAP7_75t_R setup_rising rise_constraint, RMS 13.3 ps over 24 points, 9 of 24 tables fitted); taken 1.617
                    SS: greatest fit by RMS floor, 6 ps: 1.688, 8 ps: 1.589, 10 ps: 1.589, 12 ps: 1.589, 14 ps: 1.499
    setup           FF: greatest fit 0.815 (DFFHQNx1_ASAP7_75t_SRAM setup_rising fall_constraint, RMS 10.6 ps over 24 points, 9 of 24 tables fitted); taken 0.843
                    FF: greatest fit by RMS floor, 6 ps: 1.004, 8 ps: 0.815, 10 ps: 0.815, 12 ps: 0.680, 14 ps: 0.680
    hold            SS: greatest fit 1.468 (DFFHQNx1_ASAP7_75t_SRAM hold_rising fall_constraint, RMS 19.6 ps over 24 points, 15 of 24 tables fitted); taken 1.617
                    SS: greatest fit by RMS floor, 6 ps: 1.468, 8 ps: 1.468, 10 ps: 1.468, 12 ps: 1.468, 14 ps: 1.468
    hold            FF: greatest fit 0.874 (DFFHQNx2_ASAP7_75t_SL hold_rising fall_constraint, RMS 15.9 ps over 24 points, 15 of 24 tables fitted); taken 0.874
                    FF: greatest fit by RMS floor, 6 ps: 0.874, 8 ps: 0.874, 10 ps: 0.874, 12 ps: 0.874, 14 ps: 0.874

A first form of the method took the check ratios point by point over LVT to SLVT, above a 10 ps floor on
the typical value. It gave SS derates of 1.61 on clock to output, 2.04 on setup and 1.92 on hold, and FF
derates of 0.66 early, 1.15 on setup and 1.24 on hold (commit e26728a). The review of the plan's section
showed that its worst points sat just above the floor, so that the floor set the result. The method now fits
one scale to each check table and includes the SRAM flavour (*rANS latent decoder: review findings*, *Review
of the SRAM corner scaling*).

``make sram-box`` on release 1.1 (``LAYOUT_DIR=build/eco/layout``) and release 1.4, with the
parasitics of the hand-off (the sign-off's extraction of each released DEF), at SS, TT and FF::

    1.1 box clock         18.27 to    38.72 ps, box 15 to 45: inside
    1.1 box address        9.82 to   111.83 ps, box 8 to 120: inside
    1.1 box enable        12.81 to   104.13 ps, box 8 to 120: inside
    1.1 box write_data     9.65 to   418.73 ps, box 8 to 120: OUTSIDE
    1.1 box read_data      0.57 to     5.86 fF, box 0.5 to 6: inside
    1.1 sram-scaling: FAIL, the SRAM pins' write_data lie outside the box of the derivation
    1.4 box clock         18.32 to    40.08 ps, box 15 to 45: inside
    1.4 box address       10.13 to   103.62 ps, box 8 to 120: inside
    1.4 box enable        13.15 to   115.66 ps, box 8 to 120: inside
    1.4 box write_data     9.73 to   429.96 ps, box 8 to 120: OUTSIDE
    1.4 box read_data      0.64 to     5.64 fF, box 0.5 to 6: inside
    1.4 sram-scaling: FAIL, the SRAM pins' write_data lie outside the box of the derivation

The write data of both releases lies outside the box: 72 fF nets from one driver to four CDF
SRAMs, with slews that no limit holds, since the SRAM views put no max_transition on their
pins. Release 1.5's flow gives every SRAM input a 110 ps limit in its scaled views.

``make sram-retime`` timed releases 1.0 to 1.4 through their SRAM pins at SS and FF, under the
10% and under the kit-scaled derates (``build/sram_corners/retime.txt``, about a minute on three threads)::

    Worst slack (ps) through the SRAM pins: 10% derates of releases 1.0-1.4 -> kit-scaled derates
    release class                       setup SS          setup FF           hold SS           hold FF
    1.0     cdf_address           17.6 ->  -12.4   282.1 ->  282.1   103.2 ->   73.2    17.6 ->   17.6
    1.0     cdf_enable           176.7 ->  146.7   393.6 ->  393.6   189.6 ->  159.6    65.2 ->   65.2
    1.0     cdf_write_data       122.3 ->   92.3   354.6 ->  354.6   725.8 ->  695.8   676.1 ->  676.1
    1.0     cdf_read_data        335.6 ->  204.8   372.0 ->  372.0   173.6 ->  173.6   176.4 ->  117.6
    1.0     stream_address        80.7 ->   50.7   327.1 ->  327.1   104.9 ->   74.9    22.0 ->   22.0
    1.0     stream_enable         82.6 ->   52.6   328.3 ->  328.3    99.5 ->   69.5    24.3 ->   24.3
    1.0     stream_write_data     75.3 ->   45.3   338.0 ->  338.0   108.5 ->   78.5    19.5 ->   19.5
    1.0     stream_read_data     279.3 ->  148.5   357.3 ->  357.3   190.6 ->  190.6   183.4 ->  124.6
    1.0     gate_enable              - ->      -       - ->      -       - ->      -       - ->      -
    1.0     stall                 56.4 ->   26.4   334.1 ->  334.1   120.5 ->   90.5    28.4 ->   28.4
    1.1     cdf_address           17.6 ->  -12.4   282.1 ->  282.1   103.2 ->   73.2    17.6 ->   17.6
    1.1     cdf_enable           176.7 ->  146.7   393.6 ->  393.6   189.6 ->  159.6    65.2 ->   65.2
    1.1     cdf_write_data       122.3 ->   92.3   354.6 ->  354.6   725.8 ->  695.8   676.1 ->  676.1
    1.1     cdf_read_data        335.6 ->  204.8   372.0 ->  372.0   173.6 ->  173.6   176.4 ->  117.6
    1.1     stream_address        80.7 ->   50.7   327.1 ->  327.1   104.9 ->   74.9    22.0 ->   22.0
    1.1     stream_enable         82.6 ->   52.6   328.3 ->  328.3    99.5 ->   69.5    24.3 ->   24.3
    1.1     stream_write_data     75.3 ->   45.3   338.0 ->  338.0   108.5 ->   78.5    19.5 ->   19.5
    1.1     stream_read_data     279.4 ->  148.6   357.3 ->  357.3   190.5 ->  190.5   183.4 ->  124.5
    1.1     gate_enable              - ->      -       - ->      -       - ->      -       - ->      -
    1.1     stall                 56.4 ->   26.4   334.1 ->  334.1   121.0 ->   91.0    28.7 ->   28.7
    1.2     cdf_address           19.2 ->  -10.8   252.9 ->  252.9   108.9 ->   78.9    15.0 ->   15.0
    1.2     cdf_enable           181.4 ->  151.4   359.5 ->  359.5   129.5 ->   99.5    32.7 ->   32.7
    1.2     cdf_write_data       113.2 ->   83.2   265.6 ->  265.6   632.1 ->  602.1   592.8 ->  592.8
    1.2     cdf_read_data        278.7 ->  147.9   309.7 ->  309.7   173.7 ->  173.7   177.6 ->  118.7
    1.2     stream_address        33.2 ->    3.2   265.6 ->  265.6    92.1 ->   62.1    17.9 ->   17.9
    1.2     stream_enable         29.2 ->   -0.8   262.3 ->  262.3    98.3 ->   68.3    20.2 ->   20.2
    1.2     stream_write_data     64.4 ->   34.4   289.1 ->  289.1    96.6 ->   66.6    13.5 ->   13.5
    1.2     stream_read_data     220.7 ->   89.9   285.2 ->  285.2   191.1 ->  191.1   187.1 ->  128.3
    1.2     gate_enable              - ->      -       - ->      -       - ->      -       - ->      -
    1.2     stall                 43.6 ->   13.6   278.5 ->  278.5   114.9 ->   84.9    22.5 ->   22.5
    1.3     cdf_address           13.2 ->  -16.8   245.5 ->  245.5   106.5 ->   76.5    22.1 ->   22.1
    1.3     cdf_enable           162.6 ->  132.6   349.0 ->  349.0   115.8 ->   85.8    27.9 ->   27.9
    1.3     cdf_write_data        96.1 ->   66.1   281.5 ->  281.5   615.2 ->  585.2   584.3 ->  584.3
    1.3     cdf_read_data        271.5 ->  140.7   306.9 ->  306.9   173.7 ->  173.7   181.5 ->  122.7
    1.3     stream_address        48.0 ->   18.0   276.8 ->  276.8   103.3 ->   73.3    19.9 ->   19.9
    1.3     stream_enable         45.6 ->   15.6   282.0 ->  282.0   100.7 ->   70.7    23.2 ->   23.2
    1.3     stream_write_data     67.7 ->   37.7   298.4 ->  298.4   105.4 ->   75.4    12.2 ->   12.2
    1.3     stream_read_data     239.4 ->  108.6   297.0 ->  297.0   184.5 ->  184.5   183.3 ->  124.4
    1.3     gate_enable              - ->      -       - ->      -       - ->      -       - ->      -
    1.3     stall                 45.8 ->   15.8   283.9 ->  283.9   137.1 ->  107.1    31.4 ->   31.4
    1.4     cdf_address           12.8 ->  -17.2   228.1 ->  228.1    95.1 ->   65.1    17.4 ->   17.4
    1.4     cdf_enable           173.6 ->  143.6   352.1 ->  352.1   125.7 ->   95.7    30.7 ->   30.7
    1.4     cdf_write_data        91.1 ->   61.1   284.9 ->  284.9   649.9 ->  619.9   602.8 ->  602.8
    1.4     cdf_read_data        277.8 ->  147.0   309.3 ->  309.3   143.8 ->  143.8   157.8 ->   99.0
    1.4     stream_address        34.0 ->    4.0   260.0 ->  260.0    96.6 ->   66.6    22.2 ->   22.2
    1.4     stream_enable        108.0 ->   78.0   295.5 ->  295.5    91.2 ->   61.2    23.5 ->   23.5
    1.4     stream_write_data     90.5 ->   60.5   291.0 ->  291.0    76.0 ->   46.0    13.5 ->   13.5
    1.4     stream_read_data     213.4 ->   82.6   292.9 ->  292.9   185.4 ->  185.4   176.4 ->  117.5
    1.4     gate_enable           27.4 ->   27.4   278.0 ->  278.0   185.8 ->  185.8    85.4 ->   85.4
    1.4     stall                 43.8 ->   19.5   269.6 ->  269.6   121.1 ->   91.1    33.8 ->   33.8

    Worst class under the kit-scaled derates
    1.0     hold  FF:    17.6 ps (cdf_address)
    1.0     hold  SS:    69.5 ps (stream_enable)
    1.0     setup FF:   282.1 ps (cdf_address)
    1.0     setup SS:   -12.4 ps (cdf_address)
    1.1     hold  FF:    17.6 ps (cdf_address)
    1.1     hold  SS:    69.5 ps (stream_enable)
    1.1     setup FF:   282.1 ps (cdf_address)
    1.1     setup SS:   -12.4 ps (cdf_address)
    1.2     hold  FF:    13.5 ps (stream_write_data)
    1.2     hold  SS:    62.1 ps (stream_address)
    1.2     setup FF:   252.9 ps (cdf_address)
    1.2     setup SS:   -10.8 ps (cdf_address)
    1.3     hold  FF:    12.2 ps (stream_write_data)
    1.3     hold  SS:    70.7 ps (stream_enable)
    1.3     setup FF:   245.5 ps (cdf_address)
    1.3     setup SS:   -16.8 ps (cdf_address)
    1.4     hold  FF:    13.5 ps (stream_write_data)
    1.4     hold  SS:    46.0 ps (stream_write_data)
    1.4     setup FF:   228.1 ps (cdf_address)
    1.4     setup SS:   -17.2 ps (cdf_address)

Both constraint stops were seen on release 1.4's layout. A report session with
``SIGNOFF_CORNER=XX`` ended in ``Error: func.sdc, 62 SRAM derates: no row for corner XX``, and a
session of SS and FF that read the kit's SRAM views ended in ``SRAM derates: a session of several
corners needs the scaled SRAM views``. ``make check-sram-derates`` failed on a copy of ``func.sdc``
with one hold derate changed (1.92 to 1.91): ``sram-derates: FAIL, the constraints' SRAM derates
differ from the derivation``.

Layout runs
-----------

``make GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 gds`` builds release 1.5 under
``build/grade1600-sram-corners``: a synthesis of release 1.4's patched RTL under the SS row of the
derates, then release 1.4's floorplan, pins, grid, scan and spare-cell plan, with the scaled SRAM
views in the flow's sessions of two corners. On eight threads it takes about two minutes.

.. list-table:: Layout runs of release 1.5 (the flow's timer; sign-off where named)
   :header-rows: 1
   :widths: 8 30 16 16 16 14

   * - Run
     - Change
     - Global route (setup/hold, ps)
     - Routed
     - Final
     - Sign-off setup/hold
   * - 1
     - first table (SS 1.61/2.04/1.92)
     - +3.1/+8.2
     - +12.3/+1.1
     - +12.3/+3.6
     - not run
   * - 2
     - large clock buffers off the rail ends (RR11)
     - +2.0/+8.4
     - +10.8/+1.9
     - +10.8/+1.0
     - +13.4/+3.4 (whole run, trial)
   * - 3
     - fitted table (SS 1.70/1.70/1.70, FF 0.63 early)
     - +6.8/+5.6
     - +3.6/+4.7
     - +0.6/+7.6
     - +1.9/+7.7 (slack only)
   * - 4
     - setup repaired to 10 ps
     - +10.5/+6.7
     - +7.1/+6.3
     - +2.8/+9.0
     - +3.7/+8.5 (slack only)

Run 1 closed every SRAM class under the first table. Timed a corner at a time on the flow's
extraction (``make sram-paths``), the CDF address kept +12.2 ps and the stream address +16.8 ps at
SS, and the least SRAM input hold at FF was +18.2 ps. The flow's own repair, which now saw the
SRAM's setup from synthesis on, did the work: no RTL change and no SRAM clock offset was needed.
The clock report at SS on the routed layout read a skew of 37.6 ps with the SRAM clock pins.

Run 2 added the tree step's move of the large clock buffers off the rail ends beside the SRAMs
(27 buffers moved). Its whole sign-off run, ``build/grade1600-sram-corners/signoff/run2-1600``,
passed 29 checks and failed only the record, which had no row yet. Its static IR drop was
0.684% (4.79 mV), against 1.38% in release 1.4, and its power 47.16 mW. The constraint checks of
that run read the table of run 3, which was changed while it ran, and passed with it.

Run 3 is the first layout under the fitted table. The flow's repair saw 17 ps less SRAM setup
than in run 2, and its synthesis and placement came out with less room on the input ports: the
sign-off's timing kept +1.9 ps, on ``param_data[6]`` into ``u_param_queue.g_entry[2].data[6]``.
That path carries six hold buffers (about 250 ps at SS) between the port and its register, since
its capture clock arrives 28 ps after the reference register of the port budgets at FF, and the
flow's repair in its two-corner session fixes that hold with a wide margin. At FF a corner at a
time the same kind of path keeps 36.8 ps of hold.

Run 4 repairs setup to 10 ps in place of 5 in the flow (release 1.5 only). The sign-off's timing
kept +3.7 ps of setup, again on ``param_data[54]``, and +8.5 ps of hold. Rebuilt from the
committed flow, its DEF is ``20309f02`` and is the release layout.

The first run of the project's checks on run 4 stopped at ``make sram-box``: an address pin of a CDF
SRAM is driven at 4.47 ps of slew at FF, below the box's first edge of 8 ps::

    box address        4.47 to   59.25 ps, box 8 to 120: OUTSIDE
    sram-scaling: FAIL, the SRAM pins' address lie outside the box of the derivation

The box was widened to 4 ps of data slew, and its read load to 8 fF, above the 5.94 fF that run 4
reaches. The derates stayed as they were (SS clock to output 1.617 in place of 1.615, rounded to
the same 1.70), so the constraints and the layout did not change, and the check then passed.

Static IR drop (review finding RR11)
------------------------------------

The sign-off's IR reports (``ir/VDD.voltage.csv``, ``VSS.voltage.csv`` and the current files) of
releases 1.3 and 1.4 were read against their DEFs and instance power. The grid, the 13 M9 source
shapes of each rail and the layer resistances are the same in both. The worst node of both
releases is the same kind of spot:

======  ====  =======  ====================  ==========================================
Run     Rail  Drop     Node (M1, um)         Cell at the node
======  ====  =======  ====================  ==========================================
1.3     VDD   9.00 mV  146.934, 45.090       ``clkbuf_2_1__f_clock_trunk_05537`` (BUFx16f)
1.3     VSS   8.64 mV  146.934, 44.820       the same buffer
1.4     VDD   9.09 mV  225.396, 36.450       ``clkbuf_leaf_75_clock_trunk_05640`` (BUFx12f)
1.4     VSS   9.68 mV  146.340, 71.280       ``clkbuf_2_2__f_clock_trunk_05640`` (BUFx16f)
1.5     VDD   4.73 mV  108.972, 123.930      ``clkbuf_leaf_40_clock_trunk_012516`` (BUFx12f)
1.5     VSS   4.74 mV  141.264, 70.200       beside ``clock_trunk_212617`` (BUFx16f)
======  ====  =======  ====================  ==========================================

In releases 1.3 and 1.4 each worst node is a large clock buffer (45 to 48 uW) 3.5 to 4.1 um past
the last M2-to-M5 via stack of a row that ends at an SRAM's halo, where the next M5 strap falls in
the halo. That end of the rail is fed from one side only, so the buffer's 65 to 69 uA runs along
the M1 and M2 rails alone. Away from these ends, gating the SRAM clocks in release 1.4 lowered the
drop as expected: the average from 1.22 to 0.85 mV, the worst SRAM supply pin from 5.1 to 2.4 mV,
and the worst pin outside the rail ends from 5.86 to 4.88 mV. Release 1.4's rise at the rail end
(5.57 to 6.71 mV of local drop) comes from a 7% larger buffer current and, mostly, from the rail
resistance that the solver modelled at that spot: there its M1 and M2 nodes line up and give the
plain parallel value of 27.9 ohm/um, where at the other three spots offset nodes give 20.7 to
23.6 ohm/um. The cause lies in the layout, so release 1.5's tree step moves every BUFx12f,
BUFx16f and BUFx24 out of the last 5.4 um of such rows (27 buffers in the release layout).

Release 1.5's worst nodes are 4.73 mV on VDD, at a leaf clock buffer of lane 1 14 um inside its
row, and 4.74 mV on VSS, at the clock trunk's last buffer in the hub, 5.7 um from its row's end:
0.68% against 1.38% in release 1.4, at 47.55 mW against 47.27 mW. The rail-end figures of releases
1.3 and 1.4 come from the sign-off's solver; the resistances and currents quoted above were read
from its files, and no other solver was run.

Project checks
--------------

``make grade-1600-sram-corners-own-checks`` on the release layout, with the parasitics of the
1.6 GHz record run, passed: floorplan and layout gates, the spare-cell report, the stall report
at both clocks, the clock report, the Vt share, the SRAM pins' box, the SRAM path classes at both
clocks, the derates against their derivation, the four-state reset check, scan shift through all
20 chains, both equivalence proofs, the directed tests of the SRAM clock gates and their broken
copies. ``make idle-power-1.5`` read 7.149 mW against the limit of 7.53 mW.

.. list-table:: Release 1.4 against release 1.5 (sign-off parasitics; SRAM classes by ``make sram-paths``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.4, 10%
     - 1.4, kit
     - 1.5, 10%
     - 1.5, kit
   * - CDF address setup, SS (ps)
     - +12.8
     - -17.2
     - +50.1
     - +20.1
   * - Stream address setup, SS (ps)
     - +34.0
     - +4.0
     - +69.7
     - +39.7
   * - Stall to the SRAM pins, setup, SS (ps)
     - +43.8
     - +19.5
     - +54.7
     - +24.7
   * - CDF read data setup, SS (ps)
     - +277.8
     - +147.0
     - +285.0
     - +154.2
   * - Least SRAM input hold, FF (ps)
     - +13.5
     - +13.5
     - +18.7
     - +18.7
   * - Least SRAM input hold, SS (ps)
     - +76.0
     - +46.0
     - +86.8
     - +56.8
   * - Setup / hold, whole design, sign-off (ps)
     - +6.5 / +7.7
     - not run
     - not run
     - +3.7 / +8.5
   * - Stall report, worst at SS / FF (ps)
     - +41.1 / +268.0
     - not run
     - not run
     - +22.0 / +284.7
   * - Clock skew at SS, registers / with SRAMs (ps)
     - 34.3 / 49.7
     - the same
     - 34.9 / 50.3
     - the same
   * - Insertion at SS, registers / latest SRAM (ps)
     - 249.2-283.6 / 298.9
     - the same
     - 252.7-287.6 / 303.0
     - the same
   * - Power, workload, TT (mW)
     - 47.27
     - the same
     - 47.55
     - the same

The worst CDF address path of release 1.5 at SS (sign-off parasitics, +20.1 ps) starts at
``u_param_queue.g_lane[5].lane_class[1]`` and reaches ``addr_in[0]`` through twelve cells, all but
two of them SLVT. The decode that drove 34 loads from one INVx2 in release 1.4 now goes through an
AND2x6 and a BUFx6f, and no hold buffer lies on the path. The worst stream-buffer address path
(+39.7 ps) from ``u_stream_buffer.pointer_buffer`` has none either. The SRAM's clock arrives
247.3 ps after the edge at lane 5's CDF SRAM, against 295.1 ps at the launching register, with
16.2 ps of reconvergence credit. The SRAM clocks are hung on the tree as in release 1.4, with no
further offset.

At 1.45 GHz the same layout reads +84.7 ps on the CDF address, +104.3 ps on the stream address,
+89.3 ps on the stall to the SRAM pins and +86.7 ps in the stall report at SS, and the sign-off
gives +68.3 ps of setup and 43.82 mW.

DRC windows
-----------

The first 24 seeds of ``make grade-1600-sram-corners-drc-draws`` were chosen before the draws from
the sign-off's window ranking on the release layout, so that with the release run's own draw the
windows of the 27 clock buffers moved off the rail ends come first (all 32 by the second draw),
then every other window outside the SRAMs. Those 24 draws took 3 hours 8 minutes at two side by
side, four cores each, with the release runs, CI and ``make signoff`` sharing the machine. They
checked every window outside the SRAMs and left 42 that lie wholly over an SRAM, which the check
takes as a black box at its LEF pins. Those windows hold signal wires routed over the macros, up
to 113 nets a window and clock nets among them, such as the clock trunk's M6 and M7 wires over
stream buffer 0 (c12r7) and the ring clock's root net over lane 3's CDF SRAM (c7r1, c8r1).

Eleven further seeds (the last eleven of the list) were chosen in the same way to reach those 42
windows, a greedy cover over 40,000 seeds of the ranking. The draws took 62 minutes at three side
by side, four cores each, with CI sharing the machine for its last ten. Each checked 87 windows,
exactly those that the ranking gave, and passed with no judged marker (55,891 to 59,392 markers in
the 14 to 16 rules that stock blocks break too, which the check does not judge)::

    seed   result                                  markers not judged
    2898   PASS  drc  3 of 3 items passed, 623 s   55891 in 14 rules
    15973  PASS  drc  3 of 3 items passed, 631 s   56304 in 14 rules
    3721   PASS  drc  3 of 3 items passed, 643 s   58191 in 15 rules
    29372  PASS  drc  3 of 3 items passed, 716 s   58058 in 15 rules
    6523   PASS  drc  3 of 3 items passed, 692 s   57134 in 16 rules
    15491  PASS  drc  3 of 3 items passed, 702 s   59113 in 15 rules
    754    PASS  drc  3 of 3 items passed, 737 s   58720 in 15 rules
    11442  PASS  drc  3 of 3 items passed, 768 s   59392 in 15 rules
    37635  PASS  drc  3 of 3 items passed, 784 s   59176 in 15 rules
    972    PASS  drc  3 of 3 items passed, 768 s   58727 in 14 rules
    45     PASS  drc  3 of 3 items passed, 744 s   57508 in 15 rules

``scripts/drc_windows.py`` over all 36 runs (``build/grade1600-sram-corners/signoff/drc/windows.txt``)::

    windows checked by at least one run: 435 of 435
    windows no run checked: 0
      of which wholly inside a macro: 0 (of 78 such windows)

    map, north up, one character a window: number of runs that checked it (+ for 10 or more),
    '.' for none, 'm' for none and wholly inside a macro
    r14 21121412139461131312111561122
    r13 2121171227++634115+4113211112
    r12 211317412++++++65+++311+83211
    r11 1225++113++917+32++71523+3111
    r10 1116++111+++26+117++131++3111
    r09 32++++723+++124111++19++++812
    r08 12+++++51++713+112++38+++++11
    r07 126+++714++9168113++826+++522
    r06 11++++119++313+312++4118++211
    r05 51+6++159++313+82+++114+++224
    r04 1113++2119+615+81+++131++5111
    r03 1114++2328+724+919+8331++3111
    r02 1115++212+++77+7++++112++2111
    r01 1115793123++734+++781326+2111
    r00 1119481115++1222+899112432111

Every window of release 1.5 has been checked by at least one draw, with no judged marker in any
of the 36 runs. The 42 windows over the SRAMs and the seeds that checked them::

    SRAM                     windows (seeds)
    CDF SRAM, lane 0         c1r10 (2898), c1r12 (972), c1r13 (3721), c2r12 (37635)
    CDF SRAM, lane 1         c7r10 (6523), c7r12 (15973), c8r10 (11442)
    CDF SRAM, lane 2         c1r4 (15973), c2r1 (15973), c2r4 (45)
    CDF SRAM, lane 3         c7r1 (29372), c7r2 (6523), c7r4 (3721), c8r1 (2898, 6523),
                             c8r3 (15973, 15491), c8r4 (15491)
    CDF SRAM, lane 4         c20r10 (29372), c21r13 (3721)
    CDF SRAM, lane 5         c26r10 (15491), c26r13 (15973), c27r10 (6523), c27r13 (2898)
    CDF SRAM, lane 6         c20r1 (29372), c20r4 (11442), c21r2 (3721)
    CDF SRAM, lane 7         c26r1 (2898), c26r2 (37635), c26r4 (37635), c27r2 (3721),
                             c27r3 (15973), c27r4 (754)
    stream buffer 0          c12r4 (11442), c12r5 (2898), c12r6 (972), c12r7 (2898),
                             c12r8 (29372), c12r10 (15491, 972)
    stream buffer 1          c16r4 (29372), c16r6 (6523), c16r7 (754), c16r9 (15491),
                             c16r10 (754)

The check sees the wires over an SRAM and the SRAM's LEF pins, not the SRAM's
own layout, which the kit does not have.

Hold at the input ports (review finding RR16)
---------------------------------------------

Release 1.5's worst setup path at 1.6 GHz runs from ``param_data[54]`` into entry 0 of the
parameter queue (+3.7 ps at sign-off) through six hold buffers. ``make
grade-1600-sram-corners-hold-trace`` times the path into each of the queue's four entries, the
worst setup path from ``latent_ready`` and the worst hold path from each port, in a session of SS
alone, of FF alone and of both together as the flow times them. It does so on the routed layout
with the sign-off's parasitics, after the tree with the flow's placement estimate, and on the
global routes. Each path is timed against the register that the port budget counts from, both as
the constraints choose it when a session opens with no parasitics and once the parasitics are
read. The hold requirement is the capture clock's late arrival plus 8 ps of uncertainty and the
flop's hold time. The reference pins' pessimism is not credited, because the port's launch is not
a clock path. At FF on the routed layout (ps)::

    session budget port            ref    capture  requirement  buffers (n)  slack  endpoint
    ff      read   param_data[54]  157.2  201.1    216.8        95.8 (6)     +55.6  g_entry[0].data[54]
    ff      read   param_data[54]  157.2  186.8    195.0        52.0 (3)     +34.8  g_entry[3].data[54]
    ff      read   latent_ready    157.2  146.9    145.7         0.0 (0)     +62.6  g_entry[2].u_entry_gate
    ff      read   latent_ready    157.2  191.5    203.5         0.0 (0)     +24.2  stored[0]
    ss+ff   read   param_data[54]  156.6  186.8    195.0        52.0 (3)     +34.2  g_entry[3].data[54]
    ss+ff   opened param_data[54]  149.5  186.8    195.0        52.0 (3)     +27.1  g_entry[3].data[54]
    ss      read   param_data[54]  231.8  275.5    266.3        93.3 (3)    +100.1  g_entry[3].data[54]

A session of both corners reads the same hold as FF alone, within 0.6 ps, once both choose the
budget's register with parasitics. SS never binds these paths. The sign-off's own register at FF
(``g_lane[5].u_lane.p3_state[4]``, from its effective constraints) arrives at 157.3 ps, as the
FF session's does, so the sign-off times the ports against the hold requirement that the
constraints state. The ``latent_ready`` paths carry no hold buffers. Their setup (+5.0 ps) is
bound by the clock gates of the latent packer, whose clock pins sit early on the tree.

The 30 ps comes from the router's stage. After the tree, 312 of release 1.5's hold buffers stood
on input ports, and the final layout has 949 (``make hold-buffer-count``). ``make
grade-1600-sram-corners-route-replay`` runs the stage's global route and repair again on its input
at the flow's eight threads, and reproduces it exactly (setup +10.5 ps and hold +6.7 ps on the
global routes, as the stage's log gives, with the same buffers by name). Entry 3 of
``param_data[54]``, at FF in the stage's session::

    step                          slack   hold buffers on the shared segment
    after the tree (placement)    +15.1   hold18068, hold18069 (BUFx2)
    global routes, before repair   +0.8   the same
    after setup repair             +1.0   the same
    after hold repair             +27.6   hold18068, hold18069 (BUFx4), hold22885 (BUFx4)
    routed, sign-off, FF alone    +34.7   the same

Two causes add up.

* The router's stage reads the constraints as it opens the database, before any parasitics exist,
  so the budgets' register is chosen on clock arrivals without wire delay
  (``g_lane[1].u_lane.p4_freq[10]``). On the global routes it arrives at FF 9.9 ps before the
  register that the constraints choose once wires are estimated (154.6 against 164.5 ps), and
  7.1 ps before it on the extracted layout. Every input port's hold at FF reads that much tighter
  in the stage than at sign-off, and entry 3 fell below the 5 ps margin. The tree's stage reads
  the constraints after its estimate and does not have this fault. The same early register gives
  the ports as much more setup in the stage than at sign-off.
* The hold repair overshoots. To gain 4 ps on entry 3, it upsized the two shared buffers and added
  a third, for 26.6 ps at FF and about 60 ps at SS on all four entries. With the constraints read
  again on the estimate (the replay with ``REPLAY_READ_SDC = 1``) entry 3 starts at +10.4 ps,
  above the margin, and the repair still takes it to +33.0 ps. In the stage's pass, 1,791 hold
  buffers were added for 110 endpoints below zero (worst -6.8 ps), and 1,752 for 43 (worst
  -0.02 ps) in the replay. The router's repair keeps more slack in hand than the margin it is
  given, and its smallest hold cell is a whole ``BUFx2_ASAP7_75t_R`` (15 to 19 ps at FF), since
  the flow's list of cells not to use bars the delay cells with fractional drives.

Hold buffers of releases 1.4 and 1.5 by kind of path, after the tree and in the final layout
(cells, area in um2)::

    release  stage  input ports   SRAM inputs  register paths  total
    1.4      tree   355           137          866             1,358
    1.4      final  802 (69.58)   223 (16.84)  2,282 (176.86)  3,307 (263.27)
    1.5      tree   312           31           912             1,255
    1.5      final  949 (83.97)   32 (2.39)    2,477 (199.00)  3,458 (285.36)

Release 1.5's input-port buffers are 442 ``BUFx2_ASAP7_75t_R`` and 507 ``BUFx4_ASAP7_75t_R``.
Release 1.5 has 3,747 more placed cells than release 1.4 (by the flow's cell names, fill, decap,
taps and end caps left out). The rebuffering cells of setup repair account for 3,651 of them
(3,240 to 6,891, 267.89 to 498.21 um2), its gate remapping for 618 (222 to 840), slew buffers
for 258 (69 to 327), hold buffers for 151, and spare and tie cells for 75, against 996 fewer
cells of the synthesized logic. The extra repair comes with the SRAM paths under the SS row's
derates (the router stage's setup repair starts at -42.6 ps on a CDF SRAM input) and with run 4's
10 ps setup margin.

The replay with the constraints read again is no fix by itself. It adds 301 fewer hold buffers,
but the ports lose the setup that the early register gave them and the stage ends at +2.8 ps of
setup on the global routes, against the 10 ps margin. The next layout of the block takes the
budget's register from the tree's stage into every later stage, and removes, after the router's
hold repair, each hold buffer whose removal keeps FF hold above the margin on the paths that are
short of setup (*rANS latent decoder: block plan*, *Hold at the input ports*). On
``param_data[54]`` one of the three shared buffers can go (entry 3 at about +16 ps at FF), which
gives each entry about 40 ps of setup at SS. Release 1.5's flow and layout stay as released.

Each script was seen to fail on a bad input: the trace on an end pin that matches nothing and on
a port with no hold path (an output port), and the replay by the same check.
