===========
Layout runs
===========

1. Run table
============

The runs of the cluster and the top are listed below. Slack is taken at the
end of the stage, setup at SS and hold at FF, from the flow constraints (5%
derate, 33 ps setup and 8 ps hold uncertainty), with ideal clocks after
placement and the built tree after it. Overflow counts the gcell edges short
of tracks at the end of the trial global route that ends the placement
stage, or of the stage's own global route. DRC counts the violations that
detailed routing leaves. Runs marked stub
use a throwaway netlist of the right ports and macros, written only to bring
up the scripts, and their slack says nothing about the design.

======  =======  ===================  =========  =======  ========  ==========  ========  ====  ===========================
Run     Level    Netlist              Stage      WNS ps   TNS ps    Hold ps     Overflow  DRC   Core um (utilization)
======  =======  ===================  =========  =======  ========  ==========  ========  ====  ===========================
S1      cluster  stub, 13,390 cells   placement  -196.8   -110583   -11.2       0         --    112.2 x 53.2 (0.568)
S2      vexec    stub, 16,143 cells   placement  -332.4   -5572     -10.8       0         --    219.2 x 263.5
R1      cluster  first synthesis      placement  -21.6    -21.6     -11.2       32782     --    250.3 x 53.2 (0.567)
R2      cluster  first synthesis      placement  -37.8    -869.2    -11.2       6579      --    208.9 x 63.7 (0.566)
R3      cluster  first synthesis      placement  -37.8    -869.2    -11.2       6579      --    208.9 x 63.7 (0.566)
R4      cluster  first synthesis      placement  +10.2    0.0       -12.1       6218      --    208.9 x 63.7 (0.565)
R5      cluster  second synthesis     placement  -116.0   -299.0    -11.2       2190      --    209.5 x 63.7 (0.567)
S3      vexec    stub, R4 abstract    placement  -396.4   -314568   -6.6        0         --    254.3 x 305.6
R6      cluster  third synthesis      placement  -12.0    -12.0     -11.2       5774      --    198.9 x 60.5 (0.569)
R7      cluster  third synthesis      placement  -13.3    -13.7     -13.6       1507      --    198.9 x 60.5 (0.570)
R8      cluster  third synthesis      placement  -111.3   -127.9    -11.2       0         --    198.9 x 60.5 (0.569)
R9      cluster  third synthesis      placement  +21.1    0.0       -12.2       0         --    198.9 x 60.5 (0.570)
R10     cluster  third synthesis      tree       -8.3     -57.1     -19.9       --        --    198.9 x 60.5 (0.582)
R10     cluster  third synthesis      routing    -58.7    -9559.9   -7.3        151       0     198.9 x 60.5 (0.593)
R11     cluster  tree, 8 scan ports   placement  +42.1    0.0       -11.2       0         --    209.0 x 63.7 (0.575)
R11     cluster  tree, 8 scan ports   tree       +0.2     0.0       -23.3       --        --    209.0 x 63.7 (0.591)
R11     cluster  tree, 8 scan ports   routing    -75.1    -5879.0   +1.1        1533      0     209.0 x 63.7 (0.601)
R12     cluster  tree, 10 scan ports  placement  +25.3    0.0       0.0         0         --    220.4 x 67.2 (0.539)
R12     cluster  tree, 10 scan ports  tree       -0.2     -0.3      -37.1       --        --    220.4 x 67.2 (0.548)
R12     cluster  tree, 10 scan ports  global     -10.9    -336.4    -21.7       45        --    220.4 x 67.2 (0.555)
R12     cluster  tree, 10 scan ports  routing    -11.0    -312.4    -36.8       --        0     220.4 x 67.2 (0.555)
R12     cluster  tree, 10 scan ports  ECO        -50.7    -691.0    -34.6       --        0     220.4 x 67.2 (0.552)
R13     cluster  commit c2b1316       placement  +29.2    0.0       -0.2        0         --    220.4 x 67.0 (0.540)
R13     cluster  commit c2b1316       tree       -0.5     -0.5      -33.4       --        --    220.4 x 67.0 (0.550)
R13     cluster  commit c2b1316       global     -6.3     -33.7     -28.3       68        --    220.4 x 67.0 (0.556)
R13     cluster  commit c2b1316       routing    -11.0    -85.7     -29.8       --        0     220.4 x 67.0 (0.556)
R13     cluster  commit c2b1316       ECO        -56.1    -4875.0   +2.7        --        0     220.4 x 67.0 (0.556)
R14     cluster  commit c2b1316       placement  +29.2    0.0       -0.2        0         --    220.4 x 67.0 (0.540)
R14     cluster  commit c2b1316       tree       -0.5     -0.5      -33.5       --        --    220.4 x 67.0 (0.552)
R14     cluster  commit c2b1316       global     -32.6    -2781.9   -12.9       60        --    220.4 x 67.0 (0.559)
R14     cluster  commit c2b1316       routing    -37.4    -2612.5   -6.6        --        0     220.4 x 67.0 (0.559)
R14     cluster  commit c2b1316       ECO        -31.3    -2448.1   +0.1        --        0     220.4 x 67.0 (0.563)
R15     cluster  commit c2b1316       ECO        +0.2     0.0       +4.7        --        0     220.4 x 67.0 (0.563)
R16     cluster  commit c2b1316       placement  +47.8    0.0       0.0         0         --    220.4 x 67.0 (0.542)
R16     cluster  commit c2b1316       tree       +0.2     0.0       +1.8        --        --    220.4 x 67.0 (0.552)
R16     cluster  commit c2b1316       global     0.0      0.0       -3.9        85        --    220.4 x 67.0 (0.556)
R16     cluster  commit c2b1316       routing    -7.3     -65.8     +2.7        --        0     220.4 x 67.0 (0.556)
R16     cluster  commit c2b1316       ECO        -0.6     -0.6      +6.2        --        0     220.4 x 67.0 (0.560)
R17     cluster  tree, 11 scan ports  placement  +50.4    0.0       +0.4        0         --    220.2 x 67.2 (0.544)
R17     cluster  tree, 11 scan ports  tree       -0.6     -0.9      +3.3        --        --    220.2 x 67.2 (0.554)
R17     cluster  tree, 11 scan ports  global     -7.2     -36.7     -8.0        61        --    220.2 x 67.2 (0.562)
R17     cluster  tree, 11 scan ports  routing    -8.1     -54.1     +3.1        --        0     220.2 x 67.2 (0.562)
R17     cluster  tree, 11 scan ports  ECO        +1.4     0.0       +6.6        --        0     220.2 x 67.2 (0.565)
R18     cluster  commit 0f2089b       placement  +50.8    0.0       -0.3        0         --    209.7 x 63.7 (0.540)
R18     cluster  commit 0f2089b       tree       +0.2     0.0       +1.4        --        --    209.7 x 63.7 (0.555)
R18     cluster  commit 0f2089b       routing    +5.7     0.0       +1.3        --        0     209.7 x 63.7 (0.561)
R18     cluster  commit 0f2089b       ECO        +1.7     0.0       +4.5        --        0     209.7 x 63.7 (0.564)
R19     cluster  commit 0f2089b       placement  +43.4    0.0       +0.4        0         --    209.7 x 63.7 (0.539)
R19     cluster  commit 0f2089b       tree       -0.1     -0.1      +5.9        --        --    209.7 x 63.7 (0.555)
R19     cluster  commit 0f2089b       routing    -4.6     -4.6      +4.0        --        0     209.7 x 63.7 (0.561)
R19     cluster  commit 0f2089b       ECO        +0.3     0.0       +5.5        --        0     209.7 x 63.7 (0.564)
R21     cluster  commit c804223       placement  +40.7    0.0       -0.2        0         --    209.7 x 63.7 (0.539)
R21     cluster  commit c804223       tree       -0.2     -0.2      +4.3        --        --    209.7 x 63.7 (0.553)
R21     cluster  commit c804223       global     -6.1     -11.9     -5.7        108       --    209.7 x 63.7 (0.560)
R21     cluster  commit c804223       routing    +3.2     0.0       +1.7        --        0     209.7 x 63.7 (0.560)
R21     cluster  commit c804223       ECO        -0.2     -0.2      +3.4        --        0     209.7 x 63.7 (0.563)
R22     cluster  commit 3d8af34       ECO        +4.4     0.0       +3.4        --        0     209.7 x 63.7 (0.563)
V1      vexec    top A, R4 abstract   placement  -1261.0  -2752768  -9.5        0         --    254.3 x 305.6 (0.863)
V2      vexec    top A, R4 abstract   placement  -438.5   -415563   -9.4        4         --    254.3 x 305.6 (0.863)
V3      vexec    top A, R4 abstract   placement  -2625.6  -5259655  -11.8       40000     --    254.3 x 305.6 (0.879)
V4      vexec    top B, R4 abstract   placement  -790.2   -389713   -8.7        13902     --    254.3 x 305.6 (0.884)
V5      vexec    top B, R4 abstract   placement  -338.6   -501147   -8.0        0         --    271.0 x 325.6 (0.772)
V6      vexec    top C, R4 abstract   placement  -367.5   -353611   -8.5        0         --    271.0 x 325.6 (0.774)
V7      vexec    top C, R4 abstract   placement  -270.1   -150603   -9.5        0         --    271.0 x 325.6 (0.772)
V8      vexec    top D, R10 abstract  placement  -581.8   -1055093  -8.8        0         --    260.2 x 312.7 (0.773)
V8      vexec    top D, R10 abstract  tree       -633.8   -749035   +3.6        --        --    260.2 x 312.7 (0.782)
V9      vexec    top D, R10 abstract  placement  -183.9   -153381   -10.9       0         --    260.2 x 312.7 (0.772)
V9      vexec    top D, R10 abstract  tree       -437.5   -386744   +4.2        --        --    260.2 x 312.7 (0.783)
V10     vexec    top D, R10 abstract  placement  -183.9   -153381   -10.9       0         --    260.2 x 312.7 (0.772)
V10     vexec    top D, R10 abstract  tree       -437.5   -385062   +4.0        --        --    260.2 x 312.7 (0.780)
V11     vexec    top E, R10 abstract  placement  -6.2     -6.2      +2.4        0         --    260.2 x 312.7 (0.772)
V11     vexec    top E, R10 abstract  tree       -462.0   -46037    +6.2        --        --    260.2 x 312.7 (0.783)
V12     vexec    top E, R10 abstract  placement  -181.8   -209      +2.2        0         --    260.2 x 312.7 (0.772)
V13     vexec    top F, R10 abstract  placement  -125.7   -6674     +1.9        0         --    260.2 x 312.7 (0.772)
V13     vexec    top F, R10 abstract  tree       -560.0   -52778    +6.5        --        --    260.2 x 312.7 (0.780)
V13     vexec    top F, R10 abstract  global     -616.3   -91493    +8.2        1626      --    260.2 x 312.7 (0.792)
V13     vexec    top F, R10 abstract  routing    -500.7   -73025    +5.9        --        0     260.2 x 312.7 (0.792)
V14     vexec    top G, R17 abstract  placement  0.0      0.0       +3.0        0         --    282.7 x 339.7 (0.770)
V14     vexec    top G, R17 abstract  tree       0.0      0.0       +6.8        --        --    282.7 x 339.7 (0.780)
V14     vexec    top G, R17 abstract  global     -48.4    -503.6    +8.1        106       --    282.7 x 339.7 (0.786)
V14     vexec    top G, R17 abstract  routing    0.0      0.0       +8.0        --        0     282.7 x 339.7 (0.786)
V14     vexec    top G, R17 abstract  ECO        0.0      0.0       +9.7        --        0     282.7 x 339.7 (0.790)
V15     vexec    top G, R17 abstract  placement  0.0      0.0       +3.0        0         --    282.7 x 339.7 (0.770)
V15     vexec    top G, R17 abstract  tree       0.0      0.0       +6.8        --        --    282.7 x 339.7 (0.780)
V15     vexec    top G, R17 abstract  global     -48.4    -503.6    +8.1        106       --    282.7 x 339.7 (0.786)
V15     vexec    top G, R17 abstract  routing    0.0      0.0       +8.0        --        0     282.7 x 339.7 (0.786)
V15     vexec    top G, R17 abstract  ECO        0.0      0.0       +9.7        --        0     282.7 x 339.7 (0.790)
V16     vexec    commit bac24e6, R18  placement  -473.0   -6012.1   +2.3        0         --    271.0 x 325.6 (0.772)
V16     vexec    commit bac24e6, R18  tree       0.0      0.0       +5.3        --        --    271.0 x 325.6 (0.781)
V16     vexec    commit bac24e6, R18  routing    0.0      0.0       +8.6        --        0     271.0 x 325.6 (0.793)
V16     vexec    commit bac24e6, R18  ECO        0.0      0.0       +9.0        --        0     271.0 x 325.6 (0.795)
V17     vexec    commit 46f19d0, R20  placement  -305.9   -4779.9   +1.8        0         --    271.0 x 325.6 (0.771)
V17     vexec    commit 46f19d0, R20  tree       +40.8    0.0       +6.6        --        --    271.0 x 325.6 (0.781)
V17     vexec    commit 46f19d0, R20  global     -105.8   -656.2    +0.3        814       --    271.0 x 325.6 (0.794)
V17     vexec    commit 46f19d0, R20  routing    -98.7    -382.0    +3.1        --        0     271.0 x 325.6 (0.794)
V18     vexec    commit 22d438b, R21  placement  -17.0    --        +3.0        0         --    271.0 x 325.6 (0.762)
V18     vexec    commit 22d438b, R21  tree       +32.7    0.0       +7.0        --        --    271.0 x 325.6 (0.771)
V18     vexec    commit 22d438b, R21  global     +7.2     0.0       +8.6        20        --    271.0 x 325.6 (0.780)
V18     vexec    commit 22d438b, R21  routing    +4.0     0.0       +2.4        --        238   271.0 x 325.6 (0.780)
V19     vexec    commit b596691, R21  placement  -137.7   --        +3.0        0         --    271.0 x 325.6 (0.761)
V19     vexec    commit b596691, R21  tree       +48.3    0.0       +6.4        --        --    271.0 x 325.6 (0.768)
V19     vexec    commit b596691, R21  global     +6.2     0.0       +8.2        94        --    271.0 x 325.6 (0.778)
V19     vexec    commit b596691, R21  routing    +17.9    0.0       +4.9        --        0     271.0 x 325.6 (0.778)
V19     vexec    commit b596691, R21  ECO        +18.1    0.0       +8.5        --        0     271.0 x 325.6 (0.779)
V20     vexec    commit e05aede, R21  placement  -84.1    -134.1    +3.0        0         --    271.0 x 325.6 (0.763)
V20     vexec    commit e05aede, R21  tree       -161.5   -161.5    +6.1        --        --    271.0 x 325.6 (0.769)
V20     vexec    commit e05aede, R21  global     -193.8   -222.8    +6.3        54        --    271.0 x 325.6 (0.780)
V20     vexec    commit e05aede, R21  routing    -103.4   -272.5    +5.6        --        0     271.0 x 325.6 (0.780)
V20     vexec    commit e05aede, R21  ECO        -103.5   -103.5    +8.0        --        0     271.0 x 325.6 (0.782)
V22     vexec    commit 5823dce, R22  placement  -92.8    -92.8     +3.0        0         --    271.0 x 325.6 (0.762)
V22     vexec    commit 5823dce, R22  tree       +7.7     0.0       +6.5        --        --    271.0 x 325.6 (0.770)
V22     vexec    commit 5823dce, R22  global     +3.4     0.0       +6.9        20        --    271.0 x 325.6 (0.779)
V22     vexec    commit 5823dce, R22  routing    +3.8     0.0       +6.8        --        0     271.0 x 325.6 (0.779)
V22     vexec    commit 5823dce, R22  ECO        +3.8     0.0       +8.8        --        0     271.0 x 325.6 (0.782)
V23     vexec    V22 netlist, R22     placement  -173.9   -1078.1   +2.4        0         --    271.0 x 325.6 (0.762)
V23     vexec    V22 netlist, R22     tree       +23.6    0.0       +6.1        --        --    271.0 x 325.6 (0.770)
V23     vexec    V22 netlist, R22     global     -38.6    -40.7     +6.6        38        --    271.0 x 325.6 (0.781)
V23     vexec    V22 netlist, R22     routing    +10.3    0.0       +6.4        --        0     271.0 x 325.6 (0.781)
V23     vexec    V22 netlist, R22     ECO        +10.2    0.0       +8.1        --        0     271.0 x 325.6 (0.783)
V24     vexec    V22 netlist, R22     ECO        +10.2    0.0       +8.1        --        0     271.0 x 325.6 (0.783)
V25     vexec    V22 netlist, R22     placement  -305.3   -2002.5   +3.0        0         --    271.0 x 325.6 (0.761)
V25     vexec    V22 netlist, R22     tree       +28.3    0.0       +6.8        --        --    271.0 x 325.6 (0.770)
V25     vexec    V22 netlist, R22     global     -1.0     -1.0      +7.3        60        --    271.0 x 325.6 (0.781)
V25     vexec    V22 netlist, R22     routing    +16.3    0.0       +6.3        --        0     271.0 x 325.6 (0.781)
V25     vexec    V22 netlist, R22     ECO        +16.0    0.0       +7.8        --        0     271.0 x 325.6 (0.783)
V26     vexec    commit 4f89dd9, R22  placement  -186.6   -490.3    +2.1        0         --    271.0 x 325.6 (0.762)
V26     vexec    commit 4f89dd9, R22  tree       +1.0     0.0       +7.2        --        --    271.0 x 325.6 (0.769)
V26     vexec    commit 4f89dd9, R22  global     +34.6    0.0       +8.4        44        --    271.0 x 325.6 (0.779)
V26     vexec    commit 4f89dd9, R22  routing    +28.0    0.0       +2.8        --        0     271.0 x 325.6 (0.779)
V26     vexec    commit 4f89dd9, R22  ECO        +27.9    0.0       +6.0        --        0     271.0 x 325.6 (0.781)
V27     vexec    commit 4f89dd9, R22  global     -60.5    -804.7    +6.9        174       --    271.0 x 325.6 (0.789)
V28     vexec    commit 4f89dd9, R22  ECO        +27.9    0.0       +6.0        --        0     271.0 x 325.6 (0.781)
V29     vexec    commit 4f89dd9, R22  global     -23.5    -27.3     +6.0        530       --    271.0 x 325.6 (0.779)
V29     vexec    commit 4f89dd9, R22  ECO        +6.1     0.0       +8.4        --        0     271.0 x 325.6 (0.783)
V30     vexec    commit 4f89dd9, R22  ECO        +27.9    0.0       +6.0        --        0     271.0 x 325.6 (0.781)
V32     vexec    commit 4f89dd9, R22  ECO        +27.9    0.0       +6.0        --        0     271.0 x 325.6 (0.781)
R24     cluster  commit feb881f       placement  +53.5    0.0       -0.3        0         --    219.9 x 67.0 (0.539)
R24     cluster  commit feb881f       tree       +0.6     0.0       +6.3        --        --    219.9 x 67.0 (0.552)
R24     cluster  commit feb881f       global     +1.0     0.0       +2.0        52        --    219.9 x 67.0 (0.558)
R24     cluster  commit feb881f       routing    -3.3     -3.3      +5.9        --        0     219.9 x 67.0 (0.558)
R24     cluster  commit feb881f       ECO        +2.5     0.0       +8.9        --        0     219.9 x 67.0 (0.561)
V33     vexec    commit feb881f, R24  placement  -556.6   -3329.0   +2.9        0         --    281.8 x 338.6 (0.762)
V33     vexec    commit feb881f, R24  tree       -57.7    -426.7    +1.9        --        --    281.8 x 338.6 (0.769)
V33     vexec    commit feb881f, R24  global     +8.4     0.0       +8.3        30        --    281.8 x 338.6 (0.780)
V33     vexec    commit feb881f, R24  routing    +1.4     0.0       +6.8        --        0     281.8 x 338.6 (0.780)
V33     vexec    commit feb881f, R24  ECO        +5.7     0.0       +8.5        --        0     281.8 x 338.6 (0.781)
V34     vexec    commit feb881f, R24  ECO        +4.8     0.0       +8.5        --        0     281.8 x 338.6 (0.781)
R25     cluster  commit 36d0516       placement  +39.5    0.0       -3.1        0         --    215.0 x 65.6 (0.537)
R25     cluster  commit 36d0516       tree       +0.4     0.0       +6.4        --        --    215.0 x 65.6 (0.551)
R25     cluster  commit 36d0516       global     +0.6     0.0       +6.0        70        --    215.0 x 65.6 (0.556)
R25     cluster  commit 36d0516       routing    +0.1     0.0       +3.9        --        0     215.0 x 65.6 (0.556)
R25     cluster  commit 36d0516       ECO        +5.5     0.0       +9.0        --        0     215.0 x 65.6 (0.559)
V35     vexec    commit 36d0516, R25  placement  -443.1   -2753.9   +3.0        0         --    277.3 x 333.2 (0.752)
V35     vexec    commit 36d0516, R25  tree       +27.4    0.0       +6.7        --        --    277.3 x 333.2 (0.760)
V35     vexec    commit 36d0516, R25  global     +3.3     0.0       +7.8        76        --    277.3 x 333.2 (0.767)
V35     vexec    commit 36d0516, R25  routing    -22.0    -1150.8   +8.8        --        0     277.3 x 333.2 (0.767)
V35     vexec    commit 36d0516, R25  ECO        +3.8     0.0       +10.5       --        0     277.3 x 333.2 (0.769)
R26     cluster  commit 8391fe5       placement  +50.2    0.0       -0.3        0         --    211.8 x 64.3 (0.539)
R26     cluster  commit 8391fe5       tree       -0.3     -0.8      +4.3        --        --    211.8 x 64.3 (0.553)
R26     cluster  commit 8391fe5       global     +0.3     0.0       +4.1        86        --    211.8 x 64.3 (0.558)
R26     cluster  commit 8391fe5       routing    +0.3     0.0       +6.2        --        0     211.8 x 64.3 (0.558)
R26     cluster  commit 8391fe5       ECO        +0.3     0.0       +6.8        --        0     211.8 x 64.3 (0.561)
V36     vexec    commit 8391fe5, R26  placement  -260.9   -4850.9   +2.3        0         --    272.8 x 327.8 (0.754)
V36     vexec    commit 8391fe5, R26  tree       -63.8    -727.8    +7.0        --        --    272.8 x 327.8 (0.763)
V36     vexec    commit 8391fe5, R26  global     +42.9    0.0       +7.1        58        --    272.8 x 327.8 (0.772)
V36     vexec    commit 8391fe5, R26  routing    +44.7    0.0       +6.2        --        0     272.8 x 327.8 (0.772)
V36     vexec    commit 8391fe5, R26  ECO        -45.2    -123.9    +8.2        --        0     272.8 x 327.8 (0.775)
V37     vexec    commit 8391fe5, R26  ECO        +44.5    0.0       +8.2        --        0     272.8 x 327.8 (0.774)
V38     vexec    commit feb881f, R24  ECO        +6.1     0.0       +8.5        --        0     281.8 x 338.6 (0.781)
R27     cluster  commit 300d15d       ECO        +4.9     0.0       +5.7        --        0     211.8 x 64.3 (0.561)
V39     vexec    commit 300d15d, R27  placement  -327.4   -6942.9   +2.4        0         --    272.8 x 327.8 (0.754)
V39     vexec    commit 300d15d, R27  tree       +14.3    0.0       +6.0        --        --    272.8 x 327.8 (0.762)
V39     vexec    commit 300d15d, R27  global     +46.1    0.0       +7.8        44        --    272.8 x 327.8 (0.771)
V39     vexec    commit 300d15d, R27  routing    +41.3    0.0       +7.9        --        0     272.8 x 327.8 (0.771)
V39     vexec    commit 300d15d, R27  ECO        +40.9    0.0       +8.3        --        0     272.8 x 327.8 (0.773)
V40     vexec    commit 6ed3094, R27  placement  -162.2   -272.6    +3.0        0         --    272.8 x 327.8 (0.755)
V40     vexec    commit 6ed3094, R27  tree       +5.8     0.0       +6.4        --        --    272.8 x 327.8 (0.763)
V40     vexec    commit 6ed3094, R27  global     +59.8    0.0       +6.6        26        --    272.8 x 327.8 (0.770)
V40     vexec    commit 6ed3094, R27  routing    +68.6    0.0       +6.5        --        0     272.8 x 327.8 (0.770)
V40     vexec    commit 6ed3094, R27  ECO        +68.4    0.0       +8.0        --        0     272.8 x 327.8 (0.772)
V41     vexec    commit 6ed3094, R27  global     +60.0    0.0       -33.6       8         --    272.8 x 327.8 (0.764)
V41     vexec    commit 6ed3094, R27  routing    +124.0   0.0       -0.4        --        0     272.8 x 327.8 (0.764)
V41     vexec    commit 6ed3094, R27  ECO        +121.9   0.0       -2.9        --        0     272.8 x 327.8 (0.767)
V42     vexec    commit 6ed3094, R27  global     +59.1    0.0       -33.8       8         --    272.8 x 327.8 (0.764)
V42     vexec    commit 6ed3094, R27  routing    +125.9   0.0       +1.8        --        0     272.8 x 327.8 (0.764)
V42     vexec    commit 6ed3094, R27  ECO        +107.5   0.0       -2.4        --        0     272.8 x 327.8 (0.767)
V43     vexec    commit 6ed3094, R27  ECO 2      +121.9   0.0       +7.9        --        0     272.8 x 327.8 (0.769)
V44     vexec    commit 6ed3094, R27  tree       +5.8     0.0       +6.4        --        --    272.8 x 327.8 (0.760)
V44     vexec    commit 6ed3094, R27  global     +62.5    0.0       -34.2       14        --    272.8 x 327.8 (0.761)
V44     vexec    commit 6ed3094, R27  routing    +136.5   0.0       +1.9        --        0     272.8 x 327.8 (0.761)
V44     vexec    commit 6ed3094, R27  ECO        +135.7   0.0       +4.2        --        0     272.8 x 327.8 (0.762)
V44     vexec    commit 6ed3094, R27  ECO 2      +135.7   0.0       +8.2        --        0     272.8 x 327.8 (0.764)
V45     vexec    commit 6ed3094, R27  placement  -162.2   -272.6    +3.0        0         --    272.8 x 327.8 (0.755)
V45     vexec    commit 6ed3094, R27  tree       +5.8     0.0       +6.4        --        --    272.8 x 327.8 (0.760)
V45     vexec    commit 6ed3094, R27  global     +62.5    0.0       -34.2       14        --    272.8 x 327.8 (0.761)
V45     vexec    commit 6ed3094, R27  routing    +136.5   0.0       +1.9        --        0     272.8 x 327.8 (0.761)
V45     vexec    commit 6ed3094, R27  balance    +135.7   0.0       -6.5        --        0     272.8 x 327.8 (0.761)
V45     vexec    commit 6ed3094, R27  ECO        +135.7   0.0       +7.4        --        0     272.8 x 327.8 (0.763)
R28     cluster  commit 05ce28a       tree       -0.6     -1.8      -0.2        --        --    211.8 x 64.3 (0.549)
R28     cluster  commit 05ce28a       routing    +2.6     0.0       -1.3        --        0     211.8 x 64.3 (0.554)
R28     cluster  commit 05ce28a       ECO        +0.1     0.0       -0.1        --        0     211.8 x 64.3 (0.557)
R29     cluster  commit 05ce28a       global     +1.6     0.0       -0.9        102       --    211.8 x 64.3 (0.551)
R29     cluster  commit 05ce28a       routing    +0.7     0.0       -1.7        --        0     211.8 x 64.3 (0.551)
R29     cluster  commit 05ce28a       ECO        +0.2     0.0       +0.1        --        0     211.8 x 64.3 (0.554)
R30     cluster  commit 1cbed49       placement  +50.2    0.0       -0.3        0         --    211.8 x 64.3 (0.539)
R30     cluster  commit 1cbed49       tree       -0.3     -0.8      +4.3        --        --    211.8 x 64.3 (0.553)
R30     cluster  commit 1cbed49       global     +0.4     0.0       -2.0        86        --    211.8 x 64.3 (0.554)
R30     cluster  commit 1cbed49       routing    +0.7     0.0       +4.2        --        0     211.8 x 64.3 (0.554)
R30     cluster  commit 1cbed49       ECO        +4.9     0.0       +6.0        --        0     211.8 x 64.3 (0.557)
V46     vexec    commit 1cbed49, R30  placement  -182.5   -2363.7   +2.9        0         --    272.8 x 327.8 (0.756)
V46     vexec    commit 1cbed49, R30  tree       +27.5    0.0       +6.1        --        --    272.8 x 327.8 (0.759)
V46     vexec    commit 1cbed49, R30  global     +66.9    0.0       -20.2       14        --    272.8 x 327.8 (0.761)
V46     vexec    commit 1cbed49, R30  routing    +75.7    0.0       -3.4        --        0     272.8 x 327.8 (0.761)
V46     vexec    commit 1cbed49, R30  balance    +75.7    0.0       -3.4        --        0     272.8 x 327.8 (0.761)
V46     vexec    commit 1cbed49, R30  ECO        +75.7    0.0       +8.6        --        0     272.8 x 327.8 (0.764)
V47     vexec    commit 1b18cdc, R30  balance    +75.7    0.0       -4.9        --        0     272.8 x 327.8 (0.761)
V47     vexec    commit 1b18cdc, R30  ECO        +75.7    0.0       +8.6        --        0     272.8 x 327.8 (0.764)
V48     vexec    commit cb43ed5, R30  tree       -61.3    -441.5    +6.3        --        --    272.8 x 327.8 (0.758)
V48     vexec    commit cb43ed5, R30  global     +13.0    0.0       -41.3       20        --    272.8 x 327.8 (0.761)
V48     vexec    commit cb43ed5, R30  routing    +85.6    0.0       -17.7       --        0     272.8 x 327.8 (0.761)
V48     vexec    commit cb43ed5, R30  balance    +108.3   0.0       +4.5        --        0     272.8 x 327.8 (0.761)
V48     vexec    commit cb43ed5, R30  ECO        +109.2   0.0       +8.7        --        0     272.8 x 327.8 (0.763)
V49     vexec    trial, 41,060 cells  placement  -177.1   -270.7    +2.9        0         --    272.8 x 327.8 (0.754)
V49     vexec    trial, 41,060 cells  tree       +45.1    0.0       +6.0        --        --    272.8 x 327.8 (0.757)
V49     vexec    trial, 41,060 cells  global     -23.7    -46.7     -67.1       4         --    272.8 x 327.8 (0.767)
V49     vexec    trial, 41,060 cells  routing    +33.4    0.0       -26.3       --        0     272.8 x 327.8 (0.767)
V49     vexec    trial, 41,060 cells  balance    -0.3     -0.3      -0.8        --        0     272.8 x 327.8 (0.767)
V49     vexec    trial, 41,060 cells  ECO        +6.3     0.0       +7.6        --        0     272.8 x 327.8 (0.770)
V50     vexec    commit 3fe50d2, R30  ECO        +109.2   0.0       +7.2        --        0     272.8 x 327.8 (0.762)
R31     cluster  trial, SLVT tree     ECO        +5.2     0.0       +8.3        --        0     211.8 x 64.3 (0.555)
V51     vexec    trial, SLVT tree     ECO        +118.7   0.0       +7.6        --        0     272.8 x 327.8 (0.764)
V52     vexec    trial, gate copies   ECO        +34.3    0.0       +8.6        --        0     272.8 x 327.8 (0.772)
R32     cluster  trial, scan order    ECO        +5.2     0.0       +7.0        --        0     211.8 x 64.3 (0.552)
V53     vexec    trial, scan order    ECO        +81.7    0.0       +7.9        --        0     272.8 x 327.8 (0.761)
V54     vexec    trial, clock on M6   ECO        +88.1    0.0       +8.3        --        0     272.8 x 327.8 (0.760)
R33     cluster  commit 9f7c57f       placement  +54.4    0.0       +0.9        0         --    211.8 x 64.3 (0.541)
R33     cluster  commit 9f7c57f       tree       +3.5     0.0       +6.2        --        --    211.8 x 64.3 (0.548)
R33     cluster  commit 9f7c57f       global     +3.7     0.0       +2.8        1264      --    211.8 x 64.3 (0.550)
R33     cluster  commit 9f7c57f       routing    +5.5     0.0       +1.3        --        0     211.8 x 64.3 (0.550)
R33     cluster  commit 9f7c57f       ECO        +5.2     0.0       +7.0        --        0     211.8 x 64.3 (0.552)
V55     vexec    commit 9f7c57f, R33  placement  -157.6   -486.7    +2.9        0         --    272.8 x 327.8 (0.755)
V55     vexec    commit 9f7c57f, R33  tree       -152.3   -152.3    +7.2        --        --    272.8 x 327.8 (0.757)
V55     vexec    commit 9f7c57f, R33  global     -108.3   -1160.9   -75.9       8         --    272.8 x 327.8 (0.757)
V55     vexec    commit 9f7c57f, R33  routing    -92.5    -609.7    -40.0       --        0     272.8 x 327.8 (0.757)
V55     vexec    commit 9f7c57f, R33  balance    -81.9    -474.8    +4.4        --        0     272.8 x 327.8 (0.757)
V55     vexec    commit 9f7c57f, R33  ECO        -42.4    -348.4    +7.8        --        0     272.8 x 327.8 (0.758)
V56     vexec    commit 8a732c4, R33  placement  -201.4   -212.2    +2.2        0         --    272.8 x 327.8 (0.755)
V56     vexec    commit 8a732c4, R33  tree       +20.5    0.0       +7.0        --        --    272.8 x 327.8 (0.759)
V56     vexec    commit 8a732c4, R33  global     -77.2    -181.3    -74.9       8         --    272.8 x 327.8 (0.760)
V56     vexec    commit 8a732c4, R33  routing    -9.3     -9.3      -28.2       --        0     272.8 x 327.8 (0.760)
V56     vexec    commit 8a732c4, R33  balance    +50.1    0.0       +5.1        --        0     272.8 x 327.8 (0.760)
V56     vexec    commit 8a732c4, R33  ECO        +71.2    0.0       +8.2        --        0     272.8 x 327.8 (0.761)
V57     vexec    trial, east region   placement  -291.8   -1027.5   +3.0        0         --    272.8 x 327.8 (0.755)
V57     vexec    trial, east region   tree       +30.2    0.0       +6.6        --        --    272.8 x 327.8 (0.758)
V57     vexec    trial, east region   global     -66.5    -99.1     -65.4       82        --    272.8 x 327.8 (0.759)
V57     vexec    trial, east region   routing    -19.0    -19.0     -25.5       --        0     272.8 x 327.8 (0.759)
V57     vexec    trial, east region   balance    +79.6    0.0       +6.7        --        0     272.8 x 327.8 (0.759)
V57     vexec    trial, east region   ECO        +79.6    0.0       +8.5        --        0     272.8 x 327.8 (0.760)
======  =======  ===================  =========  =======  ========  ==========  ========  ====  ===========================

The first synthesis of the cluster has 39,684 cells and 5,813 flops
(5,539 um2 of cells, 1,226 um2 of macros), the second 39,821 cells and the
same flops. R5 is R4's flow on the second synthesis. Its worst path runs
from a write holding register (u_write.u_mac_hold.first_reg) through a
chain of full adders into the write inputs of bank 2 (-116 ps), and its
overflow fell to 2190, 13% of the die above capacity at worst 208%. R3 asked for routability-driven
placement explicitly and gave the same database as R2, because the placer
already works that way. S3 places the stub top around four copies of the R4
cluster abstract. Its outline (256.5 x 307.8 um, 1.200), channels (5.94 um),
bump array (6 x 7 at 50 um) and chains (16 of 329 or 330 flops, 65 lockup
latches) pass the floorplan check.

The third synthesis of the cluster has 34,331 cells and 5,493 flops, from
commit 9b6d03f with the cluster RTL as committed (MAC_LANES = 4, eight scan
ports). R6 is R5's flow on it. R7 to R9 move banks 2 and 3 to the east edge
(cluster-bank-split.rst), and R9 meets the placement target without overflow.
R10 is R9 repeated, with the clock tree built (latency 217 to 238 ps, skew
20.8 ps, 57 hold buffers). Its global route before detailed routing ended at
-56 ps on the stream input ports (sin_data to sin_d, whose registers are
clocked 22 ps after the mean), with 745 hold buffers and 151 edges short of
tracks. Detailed routing then ended without violations in one minute at 3
threads. The routed slack is taken from extracted parasitics. The worst setup
paths are the stream input ports (sin_data to sin_d, -58.7 ps) and the scan
inputs, whose hold buffers the flow constraints, with scan_en free, also
time at 1.111 ns. Hold misses by 7.3 ps at FF on scan_in[5].

R11 to R14 use the constraints of commit bbf64c6 (stream input share of
300 ps, scan ports at the shift period) and are synthesized apart from the
top's build: R11 from the working tree with eight scan ports (39,101
cells, 6,139 flops), R12 from the working tree with ten (42,486 cells,
6,153 flops), R13 to R16 from commit c2b1316 (41,613 cells, 6,152 flops).
From R12 on, the core is sized from the placed cell area
(cluster-core-size.rst), every port has a buffer, the hold margin is 6 ps,
fillers follow the detailed route, and the routed rows are timed from the
extraction. Global is the global route with its repair, before detailed
routing, and its overflow counts the gcell edges over their adjusted
capacity. ECO is the repair on the routed database
(cluster-routed-timing.rst). From R12 on, Hold is the worse of FF and SS,
except at R12's global route (FF). R11's routed row is the global route's
estimate, which the extraction did not replace. R14 is R13's flow without
the hold-first step and the delay cells, run by make into
build/layout/cluster. Its only setup misses are the north inputs, whose
share of the cycle could not hold both setup and hold, and four stream
outputs by at most 1.5 ps. R15 is R14's routed database repaired again
with the constraints of commit 68b2a48, which give the north inputs
150 ps, and with 5 ps of setup in hand in the ECO. R16 is the whole flow
again with those constraints, run by make into build/layout/cluster. One
north input path (op_sin_mask[3] to d_bundle[5]) misses by 0.6 ps after
its ECO. The ten chains of R12 to R16 hold 615 or 616 flops, over the
limit of 600, which the floorplan check fails (cluster-scan-chains.rst).
R17 is R16's flow on the working tree of commit 68b2a48 with eleven scan
ports (41,587 cells, 6,284 flops), run by make into build/layout/cluster,
and its views, GDS and picture stand there. It meets setup and hold at
both corners after the ECO (setup +1.4 ps, hold +6.6 ps at FF and
+22.4 ps at SS), routes without a violation, and passes the floorplan
check with eleven chains of 571 and 572 flops.

R19 is R18's flow with the port nets held after the port buffers are placed
(build/layout_fix). In R18 the repair had replaced the buffers of
copy_rx_dst[4] and copy_rx_mask[4] with logic driven straight from the pins,
which the first sign-off run of the cluster found; in R19 every input port
drives one buffer. The first sign-off runs read R18 and V16, not R19.

R18 and V16 are the make rebuilds of both levels from committed files
(``make synth-cluster layout-cluster``, then ``make synth-vexec
layout-vexec``), the databases that the first sign-off runs read. V16's
placement WNS is a recovery check from the core reset synchronizer into the
asynchronous resets before the reset tree is buffered; behind the tree it
meets. Its ECO row reads 0.0 because the scan exit latches borrow time; the
worst path between flops is positive.

V1 to V10 place the synthesized top (top A to D in vexec-placement.rst) with
the flow of their time. V5 and later have a north strip of 148 rows, and V9
has the cluster and buffer macro pins on the top's tracks. Their WNS counts
the paths from test_mode and scan_en, which only the flow constraints time.
V9's worst register path is -130.3 ps at placement, inside the issue
control.

V11 to V13 place tops E and F (vexec-closure.rst), synthesized from commit
c2b1316's issue control with the cluster as a black box, because the R10
abstract has eight scan ports and the RTL eleven. The issue control meets
in all three. Their worst register paths are -6.2 ps at placement (V11, a
scan entry latch), -22.6 ps (V13, an issue field to u_cluster2), and
-219.4 ps after routing (V13, the stream buffer's BIST select into its
macros). V13 routed without design repair on the global routes.

V14 and V15 take top G (commit 67c7e57, synthesized against R17's slow
view) on the eleven-port R17 abstract through the ECO stage
(vexec-routed.rst). V14 ran a copy of the committed flow, and V15 the same
flow by make into build/layout/vexec, which gave the same DEF and netlist.
Both meet setup (SS) and hold (FF and SS) after routing and after the ECO,
with zero violations from the router's checker and every port register
within 19 ps of its clock's mean arrival. Their setup WNS of 0.0 ps is the
time that the scan exit latches borrow, and the worst path between flops
has +6.7 ps.

R21 is R20's flow with the cluster's M5 straps every 2.7 um in place of
5.4 um (commit c804223), after the cluster's first sign-off IR analysis
found the rows beside each macro's halo, where the macro clock buffers
stand, up to 4.2 mV down, against about 1 mV in the open core. It routes
with no violations, and the ECO leaves -0.2 ps of setup in the flow. Its
sign-off run S-C3 passed the IR drop and missed setup by 1.1 ps on one
input port path, where the ECO's hold buffer followed its setup repair
(runs/signoff-second.rst). R22 is R21 with a second setup repair behind the
hold repair (commit 3d8af34): the same database up to routing, and +4.4 ps
of setup and +3.4 ps of hold after the ECO.

V17 is the committed flow of the session's start on the first synthesis
without exit latches at the cluster chains. Its ECO repaired 4,418 nets,
and detailed routing left 34 violations beside the west buffer macros, so
extraction refused the layout; the ECO now routes such nets again (commit
8e42e15). V18 to V22 take the top's synthesis after the copy-wait change
(46,479 cells, commit 22d438b) and the reset change. V18 widened the M8 and
M9 straps to 1.9 um at 0.6 um spacing, which left 238 spacing violations
between VDD and VSS straps (1 um is needed beside straps over 1 um wide);
V19 has them every 5.9 um and routes clean with +18.1 ps and +8.5 ps after
the ECO. V20 orders the scan domains from the smallest, so that no chain
ends in ring_clk. Its flow figure of -103.5 ps is scan_in[44] into a
ring_clk flop, bounded at one core period by the flow constraints only,
which commit 5823dce makes false into ring_clk in the flow, as for scan_en.
V21 was stopped at placement when R22 replaced R21. V22 is the top of the
session's sign-off run S-V2, on R22's views. S-V2's crossings check found the
top's first chain passing from u_ring_node.u_acknowledge_sync.first_stage
straight into the lockup latch towards clk, which a synchronizer's first
stage must not feed. V23 is V22's netlist (the synthesized netlist of S-V2)
laid out again with the stitch that moves such a stage off a domain's end
(flow of commit f3ab49a); it routes clean with +10.2 ps and +8.1 ps after
the ECO. V24 is V23 with the cluster's supply straps given as segments in
its LEF (commit 6fa8739), the same database up to the ECO. S-V2's
constrained check then found the crossing from scan_in into the ring_clk
flop that began the first chain unbounded; V25 stitches the ring_clk domain
inside chain 0 (commit a68cd6c), so that every chain starts and ends in the
core clock's domain, and routes clean with +16.0 ps and +7.8 ps.

V26 to V32 lay out the top's synthesis with the scan entry latches in the
RTL (commit 4f89dd9), on R22's views; R23, the cluster laid out again by
that commit's flow, is byte for byte R22. V26 delays each cluster's clock
pin after the tree, V27 is V26 without the delay and was stopped after
global route, V28 balances the pins again in the ECO, V29 adds a region for
the TAP, and V30 and V32 take V28's routing through the ECO with port
buffers (runs/vexec-clock-balance.rst). V28's floorplan to routing is
V26's, V30 and V32 share V28's routing, and V31 (the committed flow of
commit bd4959c from the netlist, not listed) gave V28's routing and V30's
ECO again, byte for byte.

R24 to V38 follow the change to eight MAC lanes (runs/mac-lanes.rst). R24
and V33 lay out commit feb881f, whose cluster is 40,821 cells at
synthesis; the floorplan sizes the cluster core from it (219.9 x 67.0 um)
and the top's outline follows. V33's ECO left three pins over the slew
limit on the scan_en port chain, whose last buffer drove loads in three
directions. V34 is V33's ECO again with a design repair behind the port
buffers, which cleared them. R25 and V35 lay out commit 36d0516, in which
the third holding register of each delayed slot is gone at eight lanes,
and R26 to V37 commit 8391fe5, in which the ALU slot keeps one. The design
repair of V34 also buffered V36's issue nets to u_cluster3 with weak
buffers in series and took the ECO from +44.7 ps to -45.2 ps, so it was
replaced by moving each load of a port chain to its nearest chain buffer
(commit b859048). V37, the final top, is V36's routed database taken
through the ECO of that flow by the stage's own command line with the
settings that make passes to it. V38 is V33's routing through the same ECO,
which also leaves no pin over the slew limit.

Sign-off run S-C6 on R26 then failed setup by 0.4 ps on four north input
paths held back by their hold buffers, and the ECO moves such buffers to a
faster threshold voltage (commit 300d15d). R27 is R26's routing through
that ECO (make redid only the ECO, the views, the GDS and the picture) and
is the final cluster. V39 lays out V36's netlist again on R27's views by
make, from the floorplan on. That netlist had been synthesized against
R26's slow view, and the top synthesized against R27's (as a clean
rebuild does) has 41,885 cells against 41,755, so V40 lays out the
netlist synthesized against R27's view and was the final top until V45. It was made
by make in the order of a clean rebuild (commit 6ed3094), and it routes
clean with +68.4 ps and +8.0 ps after the ECO. A whole clean rebuild of
both levels (make signoff) from a fresh clone of commit f358ac5 later
rebuilt R27 byte for byte and V40 with the same figures (signoff-fifth.rst).

V41 to V45 take hold out of the top's route stage, whose global-route
parasitics read the top's clock about 60 ps late at its deep registers
(vexec-hold-repair.rst). V44 frees the kit's hold cells for hold repair
and V45 splits the ECO into a pass that balances the cluster clock pins and
one that repairs timing on its extraction. V45 is built by make from the
floorplan (commit 1930640), with V40's placement byte for byte, and has
8,951 hold cells against V40's 16,862. Balance and ECO are its two ECO
passes, and ECO 2 is a second pass of the same ECO.

R28 to R30 try the same change at the cluster from R27's placement
(cluster-hold-repair.rst). R28's hold is at FF alone, because its
databases were not kept. R30, without hold repair in the route stage and
with the delay cells barred, is the final cluster (commit 1cbed49), and the
whole make signoff of that commit rebuilt it byte for byte from a fresh
clone. V46 is the top of the same make call, synthesized against R30's slow
view (41,798 cells). V47 is V46 with the ECO of commit 1b18cdc, which trims
the delay at the cluster clock pins (its earlier stages are V46's), and was
the final top until V48 (signoff-sixth.rst).

V48 feeds the cluster clock pins apart from the top's tree, from the north
strip over the clusters on M7 (commit cb43ed5, vexec-clock-depth.rst). Make
rebuilt R30, and the top's floorplan and placement as V46's, byte for byte
with the new scripts, and laid out the top again from the tree on. The
tree stage misses setup by 61.3 ps on placement estimates, because they
read the feed's wires at M5's resistance and the stage delayed the top's
tree by three buffers to meet them. The ECO takes
them out again on the routed wires.

V49 is a trial that was not kept. Its RTL, on commit 4e48f29, gave the
issue control's write position registers one register for each position
that a slot can reach, which takes out the 24 flops that can never be set
at eight lanes (mac-lanes.rst, known weaknesses). The top then synthesized
to 41,060 cells and 11,282 flops, against 41,798 and 11,306, and make laid
it out on R30 with the flow of V48. The layout closed with +6.3 ps of setup
and +7.6 ps of hold in the flow, against +109.2 and +8.7 ps in V48, and
with 73,762 placed cells at the top against 63,229, of which 23,331 are
buffers against 12,655 and 8,388 hold cells against 8,020. Its clk
insertion delay read 414.8 ps and its skew 42.6 ps (make clock-tree). The
24 flops cost less than the cells and margin that the new layout lost, so
the RTL change was dropped and V49 was not signed off. Why the new
synthesis took 10,676 more buffers was not looked into.

V50 is V48 with the hold cells that the extracted wires do not need taken
out in the ECO's repair pass (commit 3fe50d2, vexec-hold-repair.rst,
section 6). Its stages up to the balance pass are V48's byte for byte, and
it was the final top until the clock trees of SLVT buffers
(signoff-seventh.rst).

R31 to V54 are trials at six threads (clock-tree-cells.rst): R31 and V51
build both clock trees and the top's cluster clock feed of SLVT buffers up
to BUFx24 (commit f5c2a0e), V52 adds the tree builder's clock gate copies
at the top, R32 and V53 order the scan chains clock gate by clock gate
(commit 4273ecc), and V54 routes the top's clock nets on M6 and M7. R31,
V51, R32 and V53 were kept in the flow, V52 and V54 were not. Each ran from
the floorplan, because the settings file is an input of every stage. The
whole make signoff of commit 9f7c57f at eight threads then rebuilt both
levels as R33 and V55. R33 passed sign-off; V55 missed setup on the path
from cluster 3's BIST done pin to the BIST controller's status registers,
which the placer had put at the north edge and in both side strips. V56
and V57 hold the controller in a region of the west and of the east strip
(commit 8a732c4 keeps the west), laid out by make on R33
(signoff-eighth.rst). The ordered chains raised R33's global-route
overflow to 1,264 gcell edges (110 in R31), which detailed routing cleared.

2. Records
==========

The runs that decided something have their own records:

- cluster-macro-array.rst: where the register file macros stand (R1, R2, R4).
- cluster-scan-chains.rst: chain length, from eight to eleven chains (R2 to R17).
- cluster-bank-split.rst: banks on both sides of the datapath (R6 to R9).
- cluster-core-size.rst: core sized from the placed cell area (R10 to R13).
- cluster-routed-timing.rst: routed timing, north inputs and the ECO (R10 to R17).
- vexec-placement.rst: first placements and clock tree of the top (V1 to V10).
- vexec-closure.rst: issue control at placement, clock tree and routing of the top (V11 to V13).
- vexec-routed.rst: routing and ECO of the top on the eleven-port views (V14, V15).
- vexec-clock-balance.rst: entry latches in the RTL, the clusters' clock pins, the TAP region and port buffers (V26 to V32).
- mac-lanes.rst: the MAC lane count, eight lanes and the holding registers that follow it (R24 to V38).
- vexec-hold-repair.rst: hold repair at the top on extracted wires, with the kit's hold cells (V41 to V45), and the hold cells that those wires do not need (V50).
- cluster-hold-repair.rst: the same at the cluster, hold left to the ECO (R28 to R30).
- vexec-clock-depth.rst: why the top's clk tree is deep, and the feed of the cluster clock pins over the clusters (probes on V45 and V47, V48).
- clock-tree-cells.rst: clock trees of SLVT buffers, clock gate copies, scan chains ordered by clock gate, and clock nets on M6 (R31 to V54).
- signoff-first.rst to signoff-eighth.rst: the sign-off runs of both levels.
