Release 1.5 runs
================

Release 1.5 is release 1.4's design laid out again under SRAM timing that is scaled to SS and FF
from the kit's own cells (*rANS latent decoder: block plan*, *Timing plan*, *Corners and
derates*, and *SRAM timing at the corners (release 1.5)*). Slacks are the flow's own timer
unless a line says sign-off.

Report: the SRAM scaling and releases 1.0 to 1.4 under it
---------------------------------------------------------

``make sram-scaling`` gave the derates of the plan's table. Its report
(``build/sram_corners/sram_scaling.txt``)::

    box: clock slew 15.0-45.0 ps, data slew 8.0-120.0 ps, read-data load 0.50-6.00 fF
    clock_to_output  SS: ratio 1.211 to 1.531 over 612 points; least BUFx6f_ASAP7_75t_SL A->Y cell_fall at (120.0, 2.88), greatest DFFHQNx3_ASAP7_75t_R CLK->QN cell_fall at (15.0, 6.0)
    clock_to_output  FF: ratio 0.702 to 0.843 over 612 points; least DFFHQNx3_ASAP7_75t_R CLK->QN cell_fall at (15.0, 5.76), greatest BUFx6f_ASAP7_75t_SL A->Y cell_fall at (120.0, 2.88)
    setup            SS: ratio 0.891 to 1.939 over 403 points; least DFFHQNx1_ASAP7_75t_SL setup_rising fall_constraint at (80.0, 20.0), greatest DFFHQNx1_ASAP7_75t_L setup_rising rise_constraint at (120.0, 20.0)
    setup            FF: ratio 0.557 to 1.087 over 403 points; least DFFHQNx1_ASAP7_75t_L setup_rising rise_constraint at (80.0, 15.0), greatest DFFHQNx2_ASAP7_75t_L setup_rising fall_constraint at (80.0, 15.0)
    hold             SS: ratio 1.059 to 1.822 over 205 points; least DFFHQNx1_ASAP7_75t_SL hold_rising fall_constraint at (20.0, 15.0), greatest DFFHQNx2_ASAP7_75t_R hold_rising fall_constraint at (120.0, 40.0)
    hold             FF: ratio 0.595 to 1.180 over 205 points; least DFFHQNx2_ASAP7_75t_R hold_rising fall_constraint at (20.0, 20.0), greatest DFFHQNx2_ASAP7_75t_R hold_rising fall_constraint at (120.0, 40.0)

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
10% and under the kit-scaled derates (``build/sram_corners/retime.txt``, 54 s on four threads)::

    Worst slack (ps) through the SRAM pins: 10% derates of releases 1.0-1.4 -> kit-scaled derates
    release class                       setup SS          setup FF           hold SS           hold FF
    1.0     cdf_address           17.6 ->  -29.4   282.1 ->  279.6   103.2 ->   62.2    17.6 ->   10.6
    1.0     cdf_enable           176.7 ->  129.7   393.6 ->  391.1   189.6 ->  148.6    65.2 ->   58.2
    1.0     cdf_write_data       122.3 ->   75.3   354.6 ->  352.1   725.8 ->  684.8   676.1 ->  669.1
    1.0     cdf_read_data        335.6 ->  224.4   372.0 ->  372.0   173.6 ->  173.6   176.4 ->  124.1
    1.0     stream_address        80.7 ->   33.7   327.1 ->  324.6   104.9 ->   63.9    22.0 ->   15.0
    1.0     stream_enable         82.6 ->   35.6   328.3 ->  325.8    99.5 ->   58.5    24.3 ->   17.3
    1.0     stream_write_data     75.3 ->   28.3   338.0 ->  335.5   108.5 ->   67.5    19.5 ->   12.5
    1.0     stream_read_data     279.3 ->  168.1   357.3 ->  357.3   190.6 ->  190.6   183.4 ->  131.1
    1.0     gate_enable              - ->      -       - ->      -       - ->      -       - ->      -
    1.1     cdf_address           17.6 ->  -29.4   282.1 ->  279.6   103.2 ->   62.2    17.6 ->   10.6
    1.1     cdf_enable           176.7 ->  129.7   393.6 ->  391.1   189.6 ->  148.6    65.2 ->   58.2
    1.1     cdf_write_data       122.3 ->   75.3   354.6 ->  352.1   725.8 ->  684.8   676.1 ->  669.1
    1.1     cdf_read_data        335.6 ->  224.4   372.0 ->  372.0   173.6 ->  173.6   176.4 ->  124.1
    1.1     stream_address        80.7 ->   33.7   327.1 ->  324.6   104.9 ->   63.9    22.0 ->   15.0
    1.1     stream_enable         82.6 ->   35.6   328.3 ->  325.8    99.5 ->   58.5    24.3 ->   17.3
    1.1     stream_write_data     75.3 ->   28.3   338.0 ->  335.5   108.5 ->   67.5    19.5 ->   12.5
    1.1     stream_read_data     279.4 ->  168.2   357.3 ->  357.3   190.5 ->  190.5   183.4 ->  131.1
    1.1     gate_enable              - ->      -       - ->      -       - ->      -       - ->      -
    1.2     cdf_address           19.2 ->  -27.8   252.9 ->  250.4   108.9 ->   67.9    15.0 ->    8.0
    1.2     cdf_enable           181.4 ->  134.4   359.5 ->  357.0   129.5 ->   88.5    32.7 ->   25.7
    1.2     cdf_write_data       113.2 ->   66.2   265.6 ->  263.1   632.1 ->  591.1   592.8 ->  585.8
    1.2     cdf_read_data        278.7 ->  167.5   309.7 ->  309.7   173.7 ->  173.7   177.6 ->  125.3
    1.2     stream_address        33.2 ->  -13.8   265.6 ->  263.1    92.1 ->   51.1    17.9 ->   10.9
    1.2     stream_enable         29.2 ->  -17.8   262.3 ->  259.8    98.3 ->   57.3    20.2 ->   13.2
    1.2     stream_write_data     64.4 ->   17.4   289.1 ->  286.6    96.6 ->   55.6    13.5 ->    6.5
    1.2     stream_read_data     220.7 ->  109.5   285.2 ->  285.2   191.1 ->  191.1   187.1 ->  134.8
    1.2     gate_enable              - ->      -       - ->      -       - ->      -       - ->      -
    1.3     cdf_address           13.2 ->  -33.8   245.5 ->  243.0   106.5 ->   65.5    22.1 ->   15.1
    1.3     cdf_enable           162.6 ->  115.6   349.0 ->  346.5   115.8 ->   74.8    27.9 ->   20.9
    1.3     cdf_write_data        96.1 ->   49.1   281.5 ->  279.0   615.2 ->  574.2   584.3 ->  577.3
    1.3     cdf_read_data        271.5 ->  160.3   306.9 ->  306.9   173.7 ->  173.7   181.5 ->  129.2
    1.3     stream_address        48.0 ->    1.0   276.8 ->  274.3   103.3 ->   62.3    19.9 ->   12.9
    1.3     stream_enable         45.6 ->   -1.4   282.0 ->  279.5   100.7 ->   59.7    23.2 ->   16.2
    1.3     stream_write_data     67.7 ->   20.7   298.4 ->  295.9   105.4 ->   64.4    12.2 ->    5.2
    1.3     stream_read_data     239.4 ->  128.2   297.0 ->  297.0   184.5 ->  184.5   183.3 ->  130.9
    1.3     gate_enable              - ->      -       - ->      -       - ->      -       - ->      -
    1.4     cdf_address           12.8 ->  -34.2   228.1 ->  225.6    95.1 ->   54.1    17.4 ->   10.4
    1.4     cdf_enable           173.6 ->  126.6   352.1 ->  349.6   125.7 ->   84.7    30.7 ->   23.7
    1.4     cdf_write_data        91.1 ->   44.1   284.9 ->  282.4   649.9 ->  608.9   602.8 ->  595.8
    1.4     cdf_read_data        277.8 ->  166.7   309.3 ->  309.3   143.8 ->  143.8   157.8 ->  105.5
    1.4     stream_address        34.0 ->  -13.0   260.0 ->  257.5    96.6 ->   55.6    22.2 ->   15.2
    1.4     stream_enable        108.0 ->   61.0   295.5 ->  293.0    91.2 ->   50.2    23.5 ->   16.5
    1.4     stream_write_data     90.5 ->   43.5   291.0 ->  288.5    76.0 ->   35.0    13.5 ->    6.5
    1.4     stream_read_data     213.4 ->  102.3   292.9 ->  292.9   185.4 ->  185.4   176.4 ->  124.1
    1.4     gate_enable           27.4 ->   27.4   278.0 ->  278.0   185.8 ->  185.8    85.4 ->   85.4
    
    Worst class under the kit-scaled derates
    1.0     hold  FF:    10.6 ps (cdf_address)
    1.0     hold  SS:    58.5 ps (stream_enable)
    1.0     setup FF:   279.6 ps (cdf_address)
    1.0     setup SS:   -29.4 ps (cdf_address)
    1.1     hold  FF:    10.6 ps (cdf_address)
    1.1     hold  SS:    58.5 ps (stream_enable)
    1.1     setup FF:   279.6 ps (cdf_address)
    1.1     setup SS:   -29.4 ps (cdf_address)
    1.2     hold  FF:     6.5 ps (stream_write_data)
    1.2     hold  SS:    51.1 ps (stream_address)
    1.2     setup FF:   250.4 ps (cdf_address)
    1.2     setup SS:   -27.8 ps (cdf_address)
    1.3     hold  FF:     5.2 ps (stream_write_data)
    1.3     hold  SS:    59.7 ps (stream_enable)
    1.3     setup FF:   243.0 ps (cdf_address)
    1.3     setup SS:   -33.8 ps (cdf_address)
    1.4     hold  FF:     6.5 ps (stream_write_data)
    1.4     hold  SS:    35.0 ps (stream_write_data)
    1.4     setup FF:   225.6 ps (cdf_address)
    1.4     setup SS:   -34.2 ps (cdf_address)
