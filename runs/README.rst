Runs
====

Each row is a run that decided something. WNS and hold are the worst setup and hold slack at the
stage reached, from the flow's own timer unless the row says sign-off. Area is the standard-cell
area. The records beside this table give the cause and the fix.

=====================================  ===============  ===========  ========  ==========  ==========  ===========  ==========  =======================
Run                                    Stage reached    WNS (ps)     TNS (ps)  Hold (ps)   Overflow    Router DRC   Area (um2)  Record
=====================================  ===============  ===========  ========  ==========  ==========  ===========  ==========  =======================
first synthesis, RTL of 09:41          placement        -16.8                                                       7,180       *First synthesis*
RTL of 10:30                           placement        -69.0                                                                   *Placement timing*
10% derate in synthesis                placement        -43.7        -358.8                                                     *Placement timing*
repair at placement                    placement        +12.4        0         -8.5                                             *Placement timing*
clock tree try 1 (gate nets)           clock tree                                                                               *Clock tree*
clock tree try 3 (trunk at 105 um)     clock tree       +2.3         0         +6.3                                 24,150      *Clock tree*
clock tree try 4 (SRAM clock skew)     clock tree       +9.1         0         +6.3                                             *Clock tree*
global route, adjustment 0.25          global route                                        18 edges                             *Routing*
first detailed route                   detailed route   +18.5        0         -3.4                    145                      *Routing*
pin and macro fixes                    final            +16.9        0         +6.7        0           0            24,255      *Routing*
port buffer fix, sign-off timing       final            +32.0        0         +6.4        0           0            24,253      *Routing*
whole sign-off 1, commit fc827c0       GDS, sign-off    +19.4        0         +5.9        0           0            8,843       *Sign-off runs*
M2 rails, whole sign-off 2             GDS, sign-off    +9.8         0         +7.8        0           0            8,893       *Sign-off runs*
macros face the hub, sign-off 3        GDS, sign-off    +19.0        0         +6.4        0           0            8,875       *Sign-off runs*
clean checkout, make signoff           GDS, sign-off    +19.0        0         +6.4        0           0            8,875       *Sign-off runs*
write-enable gate and decaps           GDS, sign-off    +19.9        0         +4.3        0           0            8,877       *Layout review*
same netlist and tree, no decaps       final            +12.5        0         +4.3        0           0                        *Layout review*
release run, commit 42338cd            GDS, sign-off    +19.9        0         +4.3        0           0            8,877       *Sign-off runs*
1.1 ECO layout, record run             GDS, sign-off    +19.9        0         +4.3        0           0            8,877       *Release 1.1 ECO*
1.1 release run, commit 9f69d4d        GDS, sign-off    +19.9        0         +4.3        0           0            8,877       *Sign-off runs*
1.6 GHz grade run 1, SRAM clock +90    GDS, sign-off    +7.7         0         +1.8        0           0            8,866       *1.6 GHz grade*
1.6 GHz grade run 2, SRAM clock +30    GDS, sign-off    +3.3         0         +6.0        0           0            8,773       *1.6 GHz grade*
1.6 GHz grade run 3, record run        GDS, sign-off    +6.3         0         +7.1        0           0            8,768       *1.6 GHz grade*
1.2 release run, commit 5e6b82a        GDS, sign-off    +6.3         0         +7.1        0           0            8,768       *Sign-off runs*
1.2 clean checkout, make signoff       GDS, sign-off    +6.3         0         +7.1        0           0            8,768       *Sign-off runs*
1.3 placement, 24 um spare grid        placement        -6.1         -11.1     -1.2                                             *Release 1.3*
1.3 placement, 28 um spare grid        placement        -4.3         -7.9      -1.2                                             *Release 1.3*
1.3 run 1, spare flops unclocked       final            +8.1         0         +6.4        0           0                        *Release 1.3*
1.3 run 2, record run                  GDS, sign-off    +10.8        0         +6.4        0           0            8,779       *Release 1.3*
1.3 release run, commit fd79682        GDS, sign-off    +10.8        0         +6.4        0           0            8,779       *Sign-off runs*
1.3 release run, commit 16dce63        GDS, sign-off    +10.8        0         +6.4        0           0            8,779       *Sign-off runs*
1.4 run 1, spare reach missed          GDS, sign-off    +5.6         0         +8.1        0           0            8,980       *Release 1.4*
1.4 trial, every port, 14 um           GDS              +2.1         0         +1.9        0           0                        *Release 1.4*
1.4 trial, input ports, 14 um          GDS              +5.2         0         +6.9        0           0                        *Release 1.4*
1.4 trial, input nets kept short       route, stopped   -49.2                                                                   *Release 1.4*
1.4 trial, port buffers first, 14 um   GDS              +3.1         0         -2.6        0           0                        *Release 1.4*
1.4 trial, SRAM channels, 15 um        GDS              +0.4         0         -0.1        0           0                        *Release 1.4*
1.4 run 2, record run                  GDS, sign-off    +6.5         0         +7.7        0           0            8,938       *Release 1.4*
1.4 release run, commit 3b38117        GDS, sign-off    +6.5         0         +7.7        0           0            8,938       *Sign-off runs*
1.4 clean checkout, make signoff       GDS, sign-off    +6.5         0         +7.7        0           0            8,938       *Sign-off runs*
1.5 run 1, first SRAM table            GDS              +12.3        0         +3.6        0           0                        *Release 1.5*
1.5 run 2, rail ends, whole sign-off   GDS, sign-off    +13.4        0         +3.4        0           0            9,138       *Release 1.5*
1.5 run 3, fitted SRAM table           GDS, sign-off    +1.9         0         +7.7        0           0                        *Release 1.5*
1.5 run 4, setup repaired to 10 ps     GDS, sign-off    +3.7         0         +8.5        0           0                        *Release 1.5*
1.5 record run, 1.6 GHz                GDS, sign-off    +3.7         0         +8.5        0           0            9,193       *Release 1.5*
1.5 record run, 1.45 GHz               GDS, sign-off    +68.3        0         +8.5        0           0            9,193       *Release 1.5*
1.5 release run, commit 8fd4fc0        GDS, sign-off    +3.7         0         +8.5        0           0            9,193       *Sign-off runs*
1.5 release run at 1.45 GHz            GDS, sign-off    +68.3        0         +8.5        0           0            9,193       *Sign-off runs*
1.5 clean checkout, make signoff       GDS, sign-off    +3.7         0         +8.5        0           0            9,193       *Sign-off runs*
1.5 router repair replayed             global route     +10.5                  +6.7                                             *Release 1.5*
1.5 replay, constraints read again     global route     +2.8                   +6.7                                             *Release 1.5*
2.0 trial 1, plan's port buffer        global route     -1.6         -4.3      +5.6        1 track                              *Release 2.0*
2.0 trial 2, fast port buffer          global route     +2.1         0         +8.9        1 track                              *Release 2.0*
2.0 trial 2 at 1.45 GHz                global route     +66.4        0         +8.9        1 track                              *Release 2.0*
2.0 routed, after the ECO stage        final            +17.2        0         +9.2        0           0                        *Release 2.0*
2.0 record run, 1.6 GHz                GDS, sign-off    +9.5         0         +8.3        0           0            9,128       *Release 2.0*
2.0 record run, 1.45 GHz               GDS, sign-off    +74.2        0         +8.3        0           0            9,128       *Release 2.0*
2.0 release run, commit d03f3d0        GDS, sign-off    +9.5         0         +8.3        0           0            9,128       *Sign-off runs*
2.0 release run at 1.45 GHz            GDS, sign-off    +74.2        0         +8.3        0           0            9,128       *Sign-off runs*
2.0 clean checkout, make signoff       GDS, sign-off    +9.5         0         +8.3        0           0            9,128       *Sign-off runs*
2.1 routed, after the ECO stage        final            -5.2         -5.2      +8.0        0           0                        *Release 2.1*
2.1 sign-off timing, first layout      GDS, sign-off    -9.1         -9.1                                                       *Release 2.1*
2.1 head enable ECO, first try         GDS, sign-off    -4.1         -11.1                 0           0                        *Release 2.1*
2.1 head enable ECO, own buffer        GDS, sign-off    +1.3         0         +7.3        0           0                        *Release 2.1*
2.1 record runs 1, gate sim fails      GDS, sign-off    +1.3         0         +7.3        0           0            9,213       *Release 2.1*
2.1 record run 2, 1.6 GHz              GDS, sign-off    +1.3         0         +7.3        0           0            9,213       *Release 2.1*
2.1 record run 2, 1.45 GHz             GDS, sign-off    +65.9        0         +7.3        0           0            9,213       *Release 2.1*
2.1 release run, commit 6cfe638        GDS, sign-off    +1.3         0         +7.3        0           0            9,213       *Sign-off runs*
2.1 release run at 1.45 GHz            GDS, sign-off    +65.9        0         +7.3        0           0            9,213       *Sign-off runs*
1.6 first layout, 1.5's flow           global route     -35.5        -199.6    +5.3        1 track                              *Release 1.6*
1.6 synthesis budget of latent_ready   global route     -20.3                  +9.0        1 track                              *Release 1.6*
1.6 enable split, AO22 at every gate   final            +2.4         0         +5.0        0           0                        *Release 1.6*
1.6 the same, sign-off timing          GDS, sign-off    +2.4         0         +3.0                                             *Release 1.6*
1.6 enable split, AO21 at head gate    final            +1.0         0         +2.7        0           0                        *Release 1.6*
1.6 record run, 1.6 GHz                GDS, sign-off    +6.9         0         +5.2        0           0            9,112       *Release 1.6*
1.6 record run, 1.45 GHz, gate sim     GDS, sign-off    +71.6        0         +5.2        0           0            9,112       *Release 1.6*
1.6 release run, commit c26103b        GDS, sign-off    +6.9         0         +5.2        0           0            9,112       *Sign-off runs*
1.6 release run at 1.45 GHz            GDS, sign-off    +71.6        0         +5.2        0           0            9,112       *Sign-off runs*
=====================================  ===============  ===========  ========  ==========  ==========  ===========  ==========  =======================

The first eleven rows, and the row without decaps, come from the flow's reports (cell area with
buffers and taps where given). The sign-off rows give the sign-off command's figures, whose cell
area leaves out fill, taps and decap. *Layout review* stands for *Layout review of the signed-off
block*, and *Release 1.1 ECO* for *Release 1.1 functional ECO*. The ECO's layout stage itself
reached 0 router markers and 0 antenna violations, and changed no slack of the flow's own timer
(setup +10.6 ps, hold +4.2 ps before and after, on the router's extraction).

The grade's rows are at 625 ps. Runs 1 and 2 had partial sign-off runs (timing, electrical and
the layout checks) that failed on the scan enable tree's slew, and run 1 broke the skew limit
once the SRAM clock pins are counted; *1.6 GHz grade* stands for *1.6 GHz grade runs*.

Release 1.3's rows are at 625 ps, with the spare cells. The placement rows compare the two grid
pitches of the plan, and run 1 failed the layout gate and the sign-off's netlist read with the
spare flops unclocked; *Release 1.3* stands for *Release 1.3 runs*.

Release 1.4's rows are at 625 ps, with the SRAM clock gates. Run 1 failed the spare-cell
report's reach, and the trials placed the spare islands in scratch folders to find the rules
that the release layout (run 2) uses. The trial with short input nets stopped at global routing
on the ``latent_ready`` path after the clock tree. *Release 1.4* stands for *Release 1.4 runs*.

Release 1.5's rows are at 625 ps but for the one at 1.45 GHz, under the SRAM derates scaled from
the kit. Runs 1 and 2 used the first form of the table, run 3 the fitted one, and run 4, the
release layout, repairs setup to 10 ps. The sign-off figures of runs 3 and 4 come from runs of
the timing check alone. The two replays run the router stage's global route and repair again on
the release's input to that stage and write nothing back, the second with the constraints read
again once the wires are estimated. *Release 1.5* stands for *Release 1.5 runs*.

Release 2.0's rows are at 625 ps but for those at 1.45 GHz, in the compact outline. The trials ran
the flow through the router's global route and repair, with no detailed route, and the flow's
global routing ended with one gcell edge one track over its adjusted capacity and free tracks
left, as release 1.5's did. *Release 2.0* stands for *Release 2.0 runs*. Release 2.1's rows are
at 625 ps but for those at 1.45 GHz, and *Release 2.1* stands for *Release 2.1 runs*.

Release 1.6's rows are at 625 ps but for those at 1.45 GHz, in release 1.5's outline. The first
two stopped at the router stage's gate, which starts the detailed route only within 20 ps, and
the 1.45 GHz record run failed the gate-level simulation of one run on the testbench's judging of
a ring answer in a scan shift. *Release 1.6* stands for *Release 1.6 runs*.
