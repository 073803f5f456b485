.. ===========================================================================
.. runs.rst : table of implementation and verification runs
.. ===========================================================================

####################
Oskaloosa-SDU runs
####################

Every run that decided something is listed below, newest last. Timing is at
SS (0.63 V, 100 C) with scan flops, clock gates, 5% OCV (10% on the SRAMs),
27.3 ps setup and 8 ps hold uncertainty, ideal clocks and estimated
parasitics, up to placement. Hold is not repaired before the clock tree.
From part-04 on, the figures are sign-off's, with propagated clocks and
extracted parasitics at every corner. Area is the standard
cell area after the stage. Each run has a record of its own, named in the
last column.

========= ===================== ========== ======== ======== =========== ======== ====== ========== ========================
Run       Stage reached         Cells      WNS (ps) TNS (ps) Hold (ps)   Overflow DRC    Area (um2) Record
========= ===================== ========== ======== ======== =========== ======== ====== ========== ========================
part-01   placement, LINKS = 4  23,773     -3.1     -3.6     -7.2        --       --     --         part_01_02_placement.rst
part-02   placement, LINKS = 4  24,613     0.0      0.0      -7.2        --       --     3,791      part_01_02_placement.rst
size-01   synthesis, LINKS 3-5  see record --       --       --          --       --     --         size_01_link_count.rst
bench-01  bench, 12 runs        --         --       --       --          --       --     --         bench_01_02.rst
bench-02  bench, 12 runs        --         --       --       --          --       --     --         bench_01_02.rst
part-03   placement, LINKS = 3  20,584     -0.1     -0.1     -7.2        --       --     2,875      part_03_placement.rst
top-01    placement, top        11,783     +10.0    0.0      +38.5       --       --     1,671      top_01_03_placement.rst
top-02    placement, top        11,783     -10.6    -10.6    +18.9       --       --     1,671      top_01_03_placement.rst
top-03    placement, top        11,783     +0.9     0.0      +18.9       --       --     1,671      top_01_03_placement.rst
mut-01    mutants, both levels  --         --       --       --          --       --     --         mut_01_survivors.rst
checks-01 scan and reset checks --         --       --       --          --       --     --         checks_01_scan_reset.rst
part-04   routed, sign-off      20,577     +4.5     0.0      -6.8 shift  0        0      --         part_04_signoff.rst
top-04    CTS, global route     14,521     +7.7     0.0      +38.7       333,091  --     --         top_04_cts_route.rst
part-05   routed, sign-off      20,584     -3.4     -5.0     -7.0 shift  0        0      3,004      part_05_signoff.rst
part-06   routed, sign-off      20,487     -85.2    -156.3   -38.8 shift 0        0      3,052      part_06_signoff.rst
top-05    CTS, global route     14,783     +2.8     0.0      +29.7       237,714  --     --         top_05_route.rst
part-07   routed, sign-off      20,487     -13.1    -20.5    -17.1 shift 0        0      3,347      part_07_signoff.rst
part-08   routed, sign-off      21,906     +11.0    0.0      +2.4 FF     0        0      3,023      part_08_signoff.rst
part-09   routed, flow only     --         -67.3    -108.0   --          0        0      --         part_08_signoff.rst
top-06    placement, trial GR   --         +6.4     0.0      +33.1       8,804    --     --         top_06_floorplan.rst
top-07    global route          13,628     -228.0   -21,440  +3.3        16,071   --     --         top_07_route.rst
top-08    routed, sign-off      16,691     -225.9   -25,600  +8.7 FF     7,939    1,124  2,315      top_08_route.rst
top-09    routed, part sign-off 16,472     -175.0   -4,895   -9.0 FF     7,763    511    --         top_09_route.rst
top-10    routed, sign-off      17,020     -127.7   -5,710   +4.2 FF     9,949    1,716  2,409      top_10_route.rst
part-10   routed, sign-off      22,922     -12.1    -12.2    -9.0 FF     0        0      3,189      part_10_top_11.rst
top-11    global route, repair  14,429     -19.2    -19.2    +25.3       10,635   --     --         part_10_top_11.rst
part-11   routed, signed off    22,929     +13.3    0.0      +6.1 FF     0        0      3,191      part_11_signoff.rst
top-11    routed, sign-off      17,742     -167.5   -1,616   -20.9 FF    10,635   4,625  2,449      top_11_route.rst
part-12   clean build, signed   23,337     +7.1     0.0      +5.0 FF     0        0      3,216      part_12_signoff.rst
top-12    trial global routes   --         --       --       --          6,277    --     --         top_12_trials.rst
part-13   routed, sign-off      23,389     -27.0    -2,510   +1.8 FF     0        0      3,221      part_13_signoff.rst
top-13    DR pass 3, stopped    --         +27.8    0.0      +3.5 FF     7,037    13,252 --         top_13_route.rst
part-14   round 1, sign-off     23,307     +8.9     0.0      -3.6 FF     0        0      3,209      part_14_signoff.rst
part-15   swap stage, signed    23,649     +4.0     0.0      +2.0 FF     0        0      3,236      part_15_build.rst
top-16    global route, stopped --         -95.8    -3,285   +7.7        5,763    --     --         top_16_18.rst
top-17    global route, stopped --         -18.4    -18.4    -0.2        5,065    --     --         top_16_18.rst
top-18    routed, sign-off      18,837     -114.3   -434     -7.5 FF     4,942    10,221 2,566      top_16_18.rst
top-19    global route, stopped --         -188.5   -3,083   +24.7       46,392   --     --         top_19_25.rst
top-20    global route, stopped --         +30.8    0.0      +10.9       5,764    --     --         top_19_25.rst
top-21    DR pass 1, stopped    --         +41.0    0.0      +31.0       3,994    20,821 --         top_19_25.rst
top-22    DR pass 1, stopped    --         +15.9    0.0      +23.3       2,930    --     --         top_19_25.rst
top-23    tree stage, stopped   --         +20.6    0.0      +16.5       --       --     --         top_19_25.rst
top-24    tree stage, stopped   --         +9.4     0.0      +29.8       --       --     --         top_19_25.rst
part-16   make, signed off      23,649     +4.0     0.0      +2.0 FF     0        0      3,236      part_16_make.rst
top-25    routed, sign-off      18,695     -100.0   -521     -11.4 FF    3,994    8,428  2,555      top_19_25.rst
top-26    DR pass 1, trial      --         +34.0    0.0      +22.8       4,715    20,929 --         top_19_25.rst
part-17   make, signed off      23,649     +4.0     0.0      +2.0 FF     0        0      3,236      top_27_28.rst
top-27    make, sign-off        18,494     -70.5    -624     -0.5 FF     4,715    786    2,543      top_27_28.rst
top-28    global route, trial   --         --       --       --          130      --     --         top_27_28.rst
part-18   global route, trial   21,288     -10.9    -186.8   +20.0       7        --     3,039      top_27_28.rst
part-19   global route, trial   20,907     -1.1     -1.4     +20.1       0        --     2,999      top_27_28.rst
part-20   global route, trial   20,866     -8.9     -17.9    --          16       --     2,991      top_27_28.rst
part-21   global route, trial   --         -2.4     -6.3     +20.2       201      --     --         part_21_top_30.rst
top-29    global route, trial   --         -56.4    --       +4.2        161      --     --         part_21_top_30.rst
part-22   global route, trial   --         +3.9     0.0      +22.0       178      --     --         part_21_top_30.rst
part-23   route, trial          --         -174.1   -1520.8  +28.8       0        0      --         part_21_top_30.rst
top-30    global route, trial   --         -38.7    --       +4.1        286      --     --         part_21_top_30.rst
part-24   route, ECO stopped    --         -66.9    -649.9   +15.9       0        0      --         part_21_top_30.rst
part-25   ECO, sign-off FAIL    24,907     -105.7   -1,555   -0.0 FF     0        0      3,390      part_25_top_32.rst
top-31    route, trial          --         +68.5    0.0      +22.0       104      1      --         part_25_top_32.rst
top-32    route, sign-off       17,902     -94.2    -249.0   +0.6 FF     127      0      --         part_25_top_32.rst
part-26   global route, stopped --         -24.9    -236.4   +20.2       233      --     --         part_26_28.rst
part-27   global route, stopped --         -31.6    -531.0   +20.1       248      --     --         part_26_28.rst
top-33    route, trial          --         +11.4    0.0      +6.9        --       296    --         part_26_28.rst
part-28   ECO, sign-off FAIL    24,660     -56.6    -519.5   +9.1 FF     248      0      3,385      part_26_28.rst
top-34    route, sign-off FAIL  15,588     +40.6    0.0      -5.0 FF     126      0      --         part_26_28.rst
part-29   route, stopped        --         --       --       --          --       4      --         part_29_31_top_35_38.rst
top-35    placement             --         -383.7   -440.7   +17.4       --       --     --         part_29_31_top_35_38.rst
part-30   ECO, sign-off OPEN    24,659     -31.7    -777.2   -4.0 FF     --       0      3,386      part_29_31_top_35_38.rst
top-36    route, sign-off OPEN  16,409     +104.9   0.0      +7.7 FF     362      0      --         part_29_31_top_35_38.rst
part-31   swap, sign-off OPEN   24,659     -31.7    -777.9   +2.2 FF     --       0      3,386      part_29_31_top_35_38.rst
top-37    ECO, trial FAIL       --         +83.2    0.0      -3.8 FF     --       0      --         part_29_31_top_35_38.rst
top-38    swap, sign-off OPEN   16,409     +104.9   0.0      +7.7 FF     362      0      --         part_29_31_top_35_38.rst
part-32   swap, trial FAIL      --         -31.7    -735.7   +2.2 FF     --       0      --         part_32_33_top_39_40.rst
top-39    swap, trial FAIL      --         +3.6     0.0      +7.7 FF     362      0      --         part_32_33_top_39_40.rst
part-33   swap, sign-off OPEN   24,659     -31.7    -621.8   +2.2 FF     --       0      3,386      part_32_33_top_39_40.rst
top-40    swap, sign-off FAIL   16,409     +25.1    0.0      +7.7 FF     362      0      --         part_32_33_top_39_40.rst
part-34   make, sign-off OPEN   24,659     -31.7    -777.9   +2.2 FF     --       0      3,386      part_34_top_41_rebuild.rst
top-41    route, stopped        --         +73.4    0.0      +13.0 FF    403      --     --         part_34_top_41_rebuild.rst
========= ===================== ========== ======== ======== =========== ======== ====== ========== ========================

The hold column gives the worst hold slack at SS before repair. The FF
figures are in the records. For a top run, the DRC column counts the
detailed router's violations left at the end of its passes.
