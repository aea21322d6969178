.. ============================================================================
.. runs.rst    Table of flow runs of richmond_chip
.. ============================================================================

========================
richmond-ocr Run Table
========================

Every run that decided something is listed below, with the stage it reached.
Slack (WNS, TNS and hold, in ns, on core_clk) is at the slow corner (1.08 V, 125 C) with 5% OCV, the locked
uncertainty and ideal clocks, read after the placer's repair_timing; TNS is the
sum over failing functional-mode endpoints. Overflow and DRC belong to global
and detailed routing; the DRC column is the router's own count. G4 and R1 are
read with global-route parasitics, not extracted ones. Logic cells count the
flow's synthesis without buffers and ties. The record of each run names its
commit and gives the cause and fix.

===== ================== ============= ========= ========= ======== ========= ===== ========== ========== ========================================
Run   RTL                Stage         WNS ns    TNS ns    Hold ns  Overflow  DRC   Cells      Area mm2   Record
===== ================== ============= ========= ========= ======== ========= ===== ========== ========== ========================================
S0    87e8e05, TAPS 16   Synthesis     --        --        --       --        --    81,629     1.23       2026-12-24-first-synthesis
S1    36717e8, TAPS 8    Synthesis     --        --        --       --        --    95,018     1.25       2026-12-24-first-synthesis
P1    5ded9ed            Placement     -2.888    -844.6    -0.010   --        --    about 95k  1.25       2026-12-24-placement-timing
P2    36717e8            Placement     -2.199    not read  0.006    --        --    95,020     1.25       2026-12-24-placement-timing
P3    68911df            Placement     -0.041    -23.9     -0.006   --        --    96,509     1.31       2026-12-24-placement-timing
P4    c4f45a6            Placement     -0.903    -24.3     0.001    --        --    89,152     1.25       2026-12-24-placement-timing
P5    c4f45a6            Placement     -0.017    not read  -0.008   --        --    89,152     1.25       2026-12-24-clock-tree-route
C3    P4                 Clock tree    -0.135    not read  -0.105   --        --    89,152     --         2026-12-24-clock-tree-route
G1    C3                 Global route  --        --        --       stopped   --    89,152     --         2026-12-24-clock-tree-route
C5    P5                 Clock tree    -0.210    not read  -2.771   --        --    89,152     --         2026-12-24-clock-tree-route
C6    P5                 Clock tree    -0.209    not read  -2.771   --        --    89,152     --         2026-12-24-clock-tree-route
G3    C6                 Global route  --        --        --       570 edges --    89,152     --         2026-12-24-clock-tree-route
P6    c4f45a6            Placement     -1.517    not read  0.012    --        --    89,152     1.25       2026-12-24-first-route
C7    P6                 Clock tree    -0.554    not read  0.056    --        --    89,152     --         2026-12-24-first-route
T1    P6                 Clock tree    -0.554    not read  0.053    --        --    89,152     --         2026-12-24-first-route
G4    C7                 Global route  -5.204    -111.0    0.104    0         --    89,152     --         2026-12-24-first-route
R1    G4                 Detailed      -5.204    not read  0.104    0         0     89,152     --         2026-12-24-first-route
S2    9e72586 (freeze)   Synthesis     --        --        --       --        --    89,610     1.24       2026-12-24-frozen-rtl
P7    9e72586            Placement     -0.001    not read  0.001    --        --    89,610     1.24       2026-12-24-frozen-rtl
C8    P7                 Clock tree    -0.770    not read  0.050    --        --    89,610     --         2026-12-24-frozen-rtl
C9    P7                 Clock tree    -0.008    not read  0.078    --        --    89,610     --         2026-12-24-frozen-rtl
G5    C8                 Global route  --        --        --       3 edges   --    89,610     --         2026-12-24-frozen-rtl
G7    C8                 Global route  --        --        --       0         --    89,610     --         2026-12-24-routed
G9    C8                 Global route  --        --        --       26 edges  --    89,610     --         2026-12-24-routed
C10   C8                 Clock tree    -0.770    not read  0.050    --        --    89,610     --         2026-12-24-routed
G10   C10                Global route  -3.142    not read  0.072    0         --    89,610     --         2026-12-24-routed
G11   C10                Global route  -0.235    not read  0.057    0         --    89,610     --         2026-12-24-routed
R2    G10                Detailed      --        --        --       0         0     89,610     --         2026-12-24-routed
E1    R2                 ECO           -2.409    -101      -0.012   0         610   89,605     1.65       2026-12-24-routed
E3    R2                 ECO           -2.642    -103.1    0.031    0         0     89,605     1.65       2026-12-24-routed
P8    9e72586            Placement     -0.014    not read  -0.017   --        --    89,610     1.24       2026-12-25-floorplan
C11   P8                 Clock tree    0.001     not read  0.065    --        --    89,610     --         2026-12-25-floorplan
G12   C11                Global route  -0.153    not read  0.072    0         --    89,610     --         2026-12-25-floorplan
R3    G12                Detailed      --        --        --       0         0     89,610     --         2026-12-25-floorplan
E6    R3                 ECO           --        --        --       0         0     89,610     --         2026-12-25-floorplan
S3    a22fedd            Synthesis     --        --        --       --        --    see SO4    1.24       2026-12-25-floorplan
P9    a22fedd            Placement     0.038     not read  -0.002   --        --    see S3     1.24       2026-12-25-floorplan
C12   P9                 Clock tree    -0.730    not read  0.087    --        --    see S3     --         2026-12-25-floorplan
G13   C12                Global route  0.016     not read  0.053    0         --    see S3     --         2026-12-25-floorplan
R4    G13                Detailed      --        --        --       0         0     see S3     --         2026-12-25-floorplan
E7    R4                 ECO           -2.131    -41.5     0.037    0         0     see S3     --         2026-12-25-floorplan
E8    E7                 ECO           -1.082    not read  --       0         --    see S3     --         2026-12-25-closure-flow
P10   a22fedd            Placement     -0.010    not read  --       --        --    see S3     1.24       2026-12-25-closure-flow
C13   P10                Clock tree    --        --        --       --        --    see S3     --         2026-12-25-closure-flow
S4    d02c822            Synthesis     --        --        --       --        --    see S3     1.24       2026-12-25-closure-flow
C14   S4                 Clock tree    --        --        --       --        --    see S3     --         2026-12-25-closure-flow
G14   C14                Global route  -0.353    not read  --       0         --    see S3     --         2026-12-25-closure-flow
R14   G14                Detailed      --        --        --       0         0     see S3     --         2026-12-25-closure-flow
S5    77719c9            Synthesis     --        --        --       --        --    92,487     --         2026-12-25-closure-flow
S6    77719c9            Synthesis     --        --        --       --        --    91,957     1.27       2026-12-25-run12
P12   fdb6815            Placement     -0.025    not read  0.013    --        --    see SO5    --         2026-12-25-run12
C16   P12                Clock tree    -0.014    not read  --       --        --    see SO5    --         2026-12-25-run12
G16   C16                Global route  0.008     0.0       0.050    0         --    see SO5    --         2026-12-25-run12
R16   G16                Detailed      --        --        --       0         0     see SO5    --         2026-12-25-run12
E16   R16                ECO           0.053     0.0       0.052    0         0     see SO5    --         2026-12-25-run12
SO5   E16                Sign-off      -0.494    -0.86     -2.429   --        0     91,957     1.70       2026-12-25-run12
S7    686a9da            Synthesis     --        --        --       --        --    91,957     1.27       2026-12-25-run13
P13   686a9da            Placement     -0.025    not read  0.013    --        --    see S7     --         2026-12-25-run13
C17   P13                Clock tree    -0.014    not read  0.154    --        --    see S7     --         2026-12-25-run13
G17   C17                Global route  0.008     0.0       0.050    0         --    see S7     --         2026-12-25-run13
R17   G17                Detailed      --        --        --       0         0     see S7     --         2026-12-25-run13
E17   R17                ECO           0.05      0.0       0.05     0         0     see S7     --         2026-12-25-run13
E17b  E17                ECO           0.01      0.0       0.04     0         0     see S7     --         2026-12-25-run13
SO6   E17b               Sign-off      0.009     0.0       0.038    --        0     91,957     1.70       2026-12-25-run13
E18   R17                ECO           0.05      0.0       0.05     0         0     see S7     --         2026-12-26-run14
E18b  E18                ECO           0.12      0.0       0.05     0         0     see S7     --         2026-12-26-run14
SO7   E18b               Sign-off      0.116     0.0       0.035    --        0     91,957     1.70       2026-12-26-run14
SO8   E18b               Sign-off      0.116     0.0       0.035    --        0     91,957     1.70       2026-12-26-run14
RL1   E18b               Release run   --        --        --       --        --    --         --         2026-12-26-run14
RL2   E18b               Release run   0.116     0.0       0.035    --        0     91,957     1.70       2026-12-26-run15
E19   E18b               ECO           0.12      0.0       0.05     0         0     see S7     --         2026-12-26-run15
SO9   E19                Sign-off      0.116     0.0       0.046    --        0     91,957     1.70       2026-12-26-run15
RL3   E19                Release run   0.116     0.0       0.046    --        0     91,957     1.70       2026-12-26-run15
S8    4d0fdc6            Synthesis     --        --        --       --        --    see S7     see S7     2026-12-27-run16
P14   4d0fdc6            Placement     -0.025    not read  0.013    --        --    see S7     --         2026-12-27-run16
C18   P14                Clock tree    -0.014    not read  0.154    --        --    see S7     --         2026-12-27-run16
G18   C18                Global route  -0.011    not read  0.169    0         --    see S7     --         2026-12-27-run16
C19   P14                Clock tree    stopped   --        --       --        --    see S7     --         2026-12-27-run16
C20   P14                Clock tree    -0.098    not read  0.120    --        --    see S7     --         2026-12-27-run16
G20   C20                Global route  -0.010    not read  0.173    0         --    see S7     --         2026-12-27-run16
C21   P14                Clock tree    stopped   --        --       --        --    see S7     --         2026-12-27-run16
C22   P14                Clock tree    stopped   --        --       --        --    see S7     --         2026-12-27-run16
C23   P14                Clock tree    as C20    --        --       --        --    see S7     --         2026-12-27-run16
G20b  C20                Global route  -0.010    not read  0.173    0         --    see S7     --         2026-12-27-run16
C24   P14                Clock tree    not read  not read  not read --        --    see S7     --         2026-12-27-run16
G24   C24                Global route  -0.065    not read  0.002    0         --    see S7     --         2026-12-27-run16
C25   P14                Clock tree    -0.097    not read  0.176    --        --    see S7     --         2026-12-27-run16
G25   C25                Global route  -0.202    not read  0.154    0         --    see S7     --         2026-12-27-run16
C26   P14                Clock tree    -0.061    not read  0.176    --        --    see S7     --         2026-12-27-run16
G26   C26                Global route  0.024     not read  0.132    0         --    see S7     --         2026-12-27-run16
R26   G26                Detailed      --        --        --       0         0     see S7     --         2026-12-27-run16
E26   R26                ECO           stopped   --        --       --        --    see S7     --         2026-12-27-run16
E27   R26                ECO           0.06      0.0       0.05     0         0     see S7     --         2026-12-27-run16
E27b  E27                ECO           0.14      0.0       0.05     0         0     see S7     --         2026-12-27-run16
E27c  E27b               ECO           0.05      0.0       0.05     0         0     see S7     --         2026-12-27-run16
SO10  E27c               Sign-off      0.100     0.0       0.050    --        0     91,957     1.71       2026-12-27-run16
RL4   E27c               Release run   0.100     0.0       0.050    --        0     91,957     1.71       2026-12-27-run16
SO11  E27c               Sign-off      0.100     0.0       0.050    --        0     91,957     1.71       2026-12-27-run16
S9    512d305            Synthesis     --        --        --       --        --    see SO12   see SO12   2026-12-27-run17
P15a  2dde640            Placement     stopped   --        --       --        --    --         --         2026-12-27-run17
P15   73808f2            Placement     -0.035    not read  -0.013   --        --    see SO12   --         2026-12-27-run17
C27   P15                Clock tree    -0.024    not read  0.105    --        --    see SO12   --         2026-12-27-run17
G27   C27                Global route  0.000     not read  0.170    0         --    see SO12   --         2026-12-27-run17
R27   G27                Detailed      --        --        --       0         0     see SO12   --         2026-12-27-run17
E28   R27                ECO           0.05      0.0       0.05     0         0     see SO12   --         2026-12-27-run17
E28b  E28                ECO           0.15      0.0       0.05     0         0     see SO12   --         2026-12-27-run17
E28c  E28b               ECO           0.09      0.0       0.05     0         0     see SO12   --         2026-12-27-run17
SO12  E28c               Sign-off      0.001     0.0       0.042    --        0     92,677     1.71       2026-12-27-run17
E29a  E28c, 20dd9e9      ECO           0.001     not read  0.031    --        0     see SO13   --         2026-12-28-run18
SO13  E29a               Sign-off      0.001     0.0       0.031    --        0     92,390     1.71       2026-12-28-run18
E29b  E28c, 20dd9e9      ECO           not read  not read  -0.01    --        0     --         --         2026-12-28-run18
E29c  E28c, 20dd9e9      ECO           0.001     not read  -0.126   --        0     --         --         2026-12-28-run18
E29d  E28c, 20dd9e9      ECO           stopped   --        --       --        0     --         --         2026-12-28-run18
E29e  E28c, 20dd9e9      ECO           0.08      0.0       0.05     --        0     see SO14   --         2026-12-28-run18
SO14  E29e               Sign-off      0.020     0.0       0.042    --        0     92,390     1.71       2026-12-28-run18
RL5   E29e               Release run   0.020     0.0       0.042    --        0     92,390     1.71       2026-12-28-run18
P16   20dd9e9            Placement     -0.030    not read  0.018    --        --    --         --         2026-12-29-run19
C28   P16                Clock tree    -0.050    not read  0.161    --        --    --         --         2026-12-29-run19
C28b  P16                Clock tree    -0.047    not read  0.161    --        --    --         --         2026-12-29-run19
C28c  P16                Clock tree    -0.038    not read  0.161    --        --    --         --         2026-12-29-run19
G28c  C28c               Global route  -0.826    not read  0.155    0         --    --         --         2026-12-29-run19
R28c  G28c               Detailed      --        --        --       0         0     --         --         2026-12-29-run19
C28d  P16                Clock tree    -0.038    not read  0.163    --        --    --         --         2026-12-29-run19
G28d  C28d               Global route  -0.152    not read  0.175    0         --    --         --         2026-12-29-run19
R28d  G28d               Detailed      -0.68     -8.62     -0.02    0         0     --         --         2026-12-29-run19
E30   R28d               ECO           0.05      0.0       0.05     0         0     --         --         2026-12-29-run19
C28e  P16                Clock tree    -0.064    not read  0.163    --        --    --         --         2026-12-29-run19
SO15  run 19, 9a63816   Sign-off      not read  --        --       --        --    --         --         2026-12-29-run20
SO16  run 19, 9a63816   Sign-off      not read  --        --       --        --    --         --         2026-12-29-run20
P17   bb06919            Placement     -0.030    not read  0.018    --        --    --         --         2026-12-29-run20
C29   P16                Clock tree    -0.041    not read  0.163    --        --    --         --         2026-12-29-run20
G29   C29                Global route  -0.529    not read  0.140    0         --    --         --         2026-12-29-run20
C29b  P16                Clock tree    stopped   --        --       --        --    --         --         2026-12-29-run20
C30a  P17                Clock tree    -0.015    not read  0.196    --        --    --         --         2026-12-29-run20
C30b  P17                Clock tree    stopped   --        --       --        --    --         --         2026-12-29-run20
C30c  P17, 1ab06d8       Clock tree    -0.015    not read  0.196    --        --    --         --         2026-12-29-run20
G30c  C30c               Global route  -0.002    not read  0.175    0         --    --         --         2026-12-29-run20
C30d  P17, e46585e       Clock tree    -0.065    not read  0.157    --        --    --         --         2026-12-29-run20
G30d  C30d               Global route  -0.515    not read  0.176    0         --    --         --         2026-12-29-run20
P18   dbc1ea1            Placement     -0.030    not read  0.018    --        --    --         --         2026-12-30-run21
C31   P18                Clock tree    -0.065    not read  0.157    --        --    --         --         2026-12-30-run21
G31   C31                Global route  -0.515    not read  0.176    0         --    --         --         2026-12-30-run21
R31   G31                Detailed      -1.00     -9.73     0.03     0         0     --         --         2026-12-30-run21
E31   R31                ECO           -1.11     -13.08    0.05     0         --    --         --         2026-12-30-run21
P19   de1ac76            Placement     -0.221    not read  0.006    --        --    --         --         2026-12-31-run22
C32   P19                Clock tree    -0.025    not read  0.183    --        --    --         --         2026-12-31-run22
===== ================== ============= ========= ========= ======== ========= ===== ========== ========== ========================================

Clock-tree rows are read with propagated clocks at the slow corner; their
hold column includes the eight scan inputs, which are timed from the pin
(C5, C6). G1 to G3 were stopped before convergence; G3 was at 570 overflowing
gcell edges, summed over both directions. P4 was placed again with the routing
tracks of the tree runs and gave the same core_clk figure.

C8 uses the own trunk and H-tree, C9 the tree builder's own tree (see the
record). G5 stopped with GRT-0116 after five rounds of extra iterations.
E1 and E3 are read by sign-off on extracted parasitics at the slow corner (setup) and
the fast one (hold), and its DRC column is the router checker's count in
sign-off (for E1, 606 of them minimum-area markers on the open clock nets).
Their area column is sign-off's placed cell area. E3's hold column is the
functional mode's; in shift mode the ADC lanes miss by 0.057 ns at the fast
corner. E7 is read by sign-off run SO4 in the same way; its cell count is
given in the record. R3 and E6 were not read by sign-off. E8 is read with the
flow's extraction at typical capacitance, before calibration, and was not
signed off. C13 split the ACS array over three gate copies and was not routed.
S5 ran on the working tree of rtl-freeze-3 before its last edit, which removed
unused equalizer outputs only. The timing-driven placements P10a, P10a' and
P10t aborted and have no row. G16 and E16 are the repair's own figures,
E16 on the ECO's extraction scaled per corner as sign-off scales it, before
sign-off run SO5 read the chip. C16's hold column is left out, because it
holds the eight scan inputs timed from the pin. SO5 is sign-off's whole run
on run 12, read like E7; its hold column is the seven scan chain heads, and
its area column is sign-off's placed cell area. L12, the DAC lane stage of
run 12 that stopped at FLW-0983, and the side runs eq_out and eq_out2 on a
renamed copy of run 12's database are given in the record. The mutant runs
h_mut_so1 to h_mut_so3 and MB17 (commit 4fb969d, the RTL of run 17) are in
the Verification Plan, section 5.3.
S7 is run 13's synthesis of the unchanged RTL; its netlist is S6's byte for byte, so its cell count is S6's. E17
is the first ECO round's own figure on its extraction; E17b is the second
round's chip once routed, read on the flow's extraction (side run E17c, see
the record). SO6 is sign-off's whole run on run 13; its setup and hold
columns are the worst over the slow, typical and fast corners, its DRC column
the router checker's count and its area column the placed cell area. The side
runs gs, X1, X2, X2c, X3 and X3c on run 12's databases are given in the
record of run 13. Run 14 took run 13's stages up to detailed routing (R17) by their keys
and repeated the ECO: E18 and E18b are the two rounds' own figures on their
extraction, before each round's routing, and SO7 is sign-off's whole run on
run 14, read like SO6. SO8 is the same run from a clean checkout of commit
b721ab5 over run 14's build folder. RL1, the release run (``signoff run
--release``) of that checkout, was stopped by the out-of-memory killer after
33 minutes and gave no verdict. RL2 is the release run of a clean checkout of
commit fdfc1ce over run 14's build folder, read like SO7. Run 15 took run
14's stages up to the second ECO round (E18b) by their keys and ran a third
round: E19 is its own figure on its extraction, before its routing, and SO9
is sign-off's whole run on run 15, read like SO6. RL3 is the release run of a
clean checkout of commit 26ae734 over run 15's build folder; a first start of
it on commit 370a858 was stopped after ten minutes, beside SO9, since two
sign-off runs together exceed the machine's memory. S8 and P14 are run 16's
synthesis and placement of run 15's flow on 15 threads, from an empty build
folder; their keys are the release build's. C18 and G18 are run 13's tree on
P14. C19, C21 and C22 were stopped in the tree step's balance, C23 repeated
C20 exactly, and C24's tree-step slack was not read, because its make was
stopped after the tree (see the record). G20b is the release build's first
start on commit 577e251, and C26 and G26 are the release build's tree step
and global route on commit eb6c6c8, rebuilt from its own empty build folder
with P14's keys. E26 is the first ECO start on R26 (commit eb6c6c8), stopped
in its design repair (RSZ-3006 on a held clock gate's enable net); E27, E27b
and E27c are the three rounds of commit eb10a60 on R26, each its own figure
on its extraction after its repair, before its routing. SO10 is sign-off's
whole run of the release build's ``make signoff`` (commit 76549fa), read like
SO6, and RL4 the release run on commit 2b60fbc in the same clone. SO11 is
the same clone's ``make signoff`` again on commit 2c222d2, read like SO10.

P15a is run 17's first start on commit 2dde640, stopped in placement when
the FIFO's write enable changed (commit d1664c9); its folder was emptied. S9
and P15 to R27 are run 17, the RTL and constraints of commit 73808f2 (the
restart and reset mends) on run 16's flow, from an empty build folder on
15 threads; its placement began on commit 512d305 and read the earlier MISO
release bound in its timing repair (see the record). R27's clock figures are
those of the first ECO round's extraction. E28, E28b and E28c are its three
ECO rounds, each its own figure on its extraction after its repair, and SO12
is sign-off's whole run of its ``make signoff`` on commit 3e99cd0, read like
SO6.

E29a to E29e are run 18, five starts of ``make patch-hold`` on E28c's routed
chip with the RTL of commit 20dd9e9 (the transmit hold), each with its own
clock edit. E29a is read on the flow's extraction of its routed chip (hold at
fast), E29b and E29c on the same extraction at fast for hold and by ``make
timing`` at slow, E29d was stopped in its ECO round's routing after the
round's own figures (setup 0.00, hold 0.01 ns), and E29e's figures are its
ECO round's own, after repair and before routing. SO13 and SO14 are ``make
patch-signoff`` on E29a (commit 8c92f30) and E29e (commit b76ba9e), read
like SO6, and RL5 the release run of E29e on commit 4ac4df3.

P16 to C28e are run 19, ``make signoff``'s flow on the RTL of commit
20dd9e9 from an empty build folder on 15 threads, with four versions of the
tree step's far-register repair on P16 (C28 to C28d, see the record). C28
and C28b were stopped after the tree step, and R28c after its routing, in
the first ECO round; R28c's and R28d's figures are that round's extraction
and its report before repair, R28d's hold at both corners together. E30 is
its first ECO round, the round's own figures after repair; the run was still
going on into its second round when these rows were written. C28e is a fifth
version of the tree step, not in the flow, read at the tree step only. The tree
step's slack is read on placement parasitics and the global route's on its
own estimate, at slow.

SO15 is ``signoff run --only clocks`` on run 19's final chip (the flow of
commit 9a63816), which passes: clock-pin slew 85.317 ps at typical; the own
clock report on its database and parasitics fails on core_clk skew, 0.613
ns at slow (see the record of run 20). SO16 is ``signoff run --only
routing`` on the same chip: OPEN, 5 of 6 items, only the tool's top_layer
item of signoff/pending failing. P17 to G30d are run 20, ``make signoff`` in an empty build folder on 15
threads: synthesis to placement from commit bb06919, whose keys for those
stages equal those of commits 1ab06d8 and e46585e, and the tree step
onwards from commit e46585e (C30c and G30c from commit 1ab06d8). C29 to C30b are earlier versions of the mend, C29 and C29b on P16
in a copy of run 19's build folder (P16 and P17 have the same stage keys and
slack); C29b and C30b were
stopped in the tree step, C30a in global routing and G30c in detailed
routing; the run went on from G30d into detailed routing. Their figures are read
like P16 to C28e.

P18 to R31 are run 21, ``make signoff`` of commit dbc1ea1 (whose flow is that
of commit e46585e) from an empty build folder on 15 threads, after run 20's
folder was lost. P18, C31 and G31 equal P17, C30d and G30d. R31 is the routed
chip before the ECO rounds, read by the first round on its extraction, with
both corners loaded: setup and TNS at slow, hold the worst of both corners.
E31 is the first ECO round's routed chip, read in the same way by the second
round; the run was in that round when these rows were written.

P19 and C32 are run 22, ``make signoff`` of commit de1ac76 (the eight-window
DAB search, with the flow of commit e46585e) from an empty build folder on
15 threads, read like P18 and C31; the run went on when these rows were
written.

S0 is a flat Yosys synthesis with ``abc -D 9400``; the other rows are the
flow's own synthesis. The TNS of P3 is almost all on the twelve dac_d outputs
(about -2 ns each), which are timed against the forwarded dac_dci before any
clock tree exists; see the record. S0, S1, P1 and P2 ran on working copies
while the units were still being written, so their RTL column names the
nearest commit.
