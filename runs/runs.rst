========
Run list
========

Every run that decided something is listed below, oldest first. Timing is
at SS with 5% derates, the SRAMs' 10%, and the 28 ps setup and 8 ps hold
uncertainty. Up to the scan stage the clocks are ideal, and hold is the
worst hold slack at SS before any hold repair. From the clock tree on, the
clocks are propagated, both corners are loaded, setup is given at SS and
hold at FF, after repair. Overflow is that of global routing, and DRC is
the detailed router's count of violations. The git state names the commit
of the scripts, with "tree" where the run used uncommitted changes on top
of it. Top area includes the eight partitions.

====================================== ============= ========= ======= ========= ======== ===== ============= ================
Run                                    Stage         WNS (ps)  TNS     Hold (ps) Overflow DRC   Area (um2)    Git state
====================================== ============= ========= ======= ========= ======== ===== ============= ================
First partition RTL, 27,159 cells      3_place       +142.1    0       +6.3      n/a      n/a   4954          no commit, tree
Soft pin bands, RTL at 19,648 cells    3_place       +166.5    0       -0.7      n/a      n/a   4459          no commit, tree
Supply fix and FIRM centre pins        3_place       +176.0    0       -0.7      n/a      n/a   4460          no commit, tree
Centre pins on the M5 tracks           3_place       +181.3    0       -0.7      n/a      n/a   4459          no commit, tree
Scan, first run                        4_1_scan      -370.1    -208424 +11.9     n/a      n/a   4641          no commit, tree
Scan enable paths cut in the flow      3_place       +190.5    0       -0.7      n/a      n/a   4459          no commit, tree
Scan, enable paths cut                 4_1_scan      +163.3    0       +11.9     n/a      n/a   4642          no commit, tree
Clock tree, SRAMs on nearest leaf      4_2_cts       +1.2      0       +6.8      n/a      n/a   4929          no commit, tree
Clock tree, SRAM clock buffers         4_2_cts       +8.3      0       +6.8      n/a      n/a   4858          no commit, tree
Global route, before repair            5_1_grt       -29.1     -49.4   +4.6      0        n/a   4858          no commit, tree
Global route, repaired                 5_1_grt       +16.2     0       +0.5      0        n/a   4861          no commit, tree
Detailed route, no SPEF by corner      5_2_route     +201.9    0       -5.2      n/a      0     4861          no commit, tree
Scan enable multicycle, rebuilt        3_place       +190.5    0       -0.7      n/a      n/a   4459          no commit, tree
Scan enable multicycle, rebuilt        4_2_cts       +8.3      0       +6.8      n/a      n/a   4859          no commit, tree
Scan enable multicycle, rebuilt        5_1_grt       +16.2     0       +0.5      0        n/a   4861          no commit, tree
Scan enable multicycle, rebuilt        5_2_route     +62.9     0       +0.2      n/a      0     4861          no commit, tree
Spares, 20 um clusters, final stage    6_final       +50.5     0       +14.6     0        0     5030          fe61ac0
One tie cell a constant load           4_2_cts       +57.8     0       +8.7      n/a      n/a   4923          ed9d9a6
One tie cell a constant load           5_1_grt       +22.5     0       +12.6     0        n/a   5036          ed9d9a6
One tie cell a constant load           6_final       +50.1     0       +15.3     n/a      0     5036          ed9d9a6
Top tree, builder alone (trial)        4_2_cts       -121.2    -412.5  +8.8      n/a      n/a   85142         fe61ac0, tree
Top tree, gates and ports (trial)      4_2_cts       -24.2     -130.2  +8.1      n/a      n/a   85616         ed9d9a6, tree
Top by make                            4_2_cts       -34.0     -102.4  +6.5      n/a      n/a   85634         d8e2ae8
Top by make, stopped in repair         5_1_grt       -1281.9   -64242  -668.8    0        n/a   85634         d8e2ae8
Top zones by column and band (trial)   4_2_cts       +8.6      0       +26.4     n/a      n/a   85679         e0288fb, tree
Top zones by column and band (trial)   5_1_grt       -34.6     -115.5  -3.6      0        n/a   85710         e0288fb, tree
Top reset register centred (trial)     5_1_grt       -5.5      -7.3    +4.3      0        n/a   85733         e0288fb, tree
Top by make, zones                     4_2_cts       +0.5      0       +26.6     n/a      n/a   85681         e9a1cd6
Top by make, zones                     5_1_grt       -40.9     -586.7  -13.6     0        n/a   85730         e9a1cd6
Top by make, zones                     5_2_route     +28.4     0       -7.9      n/a      0     85730         e9a1cd6
Top by make, routed ECO                5_3_eco       +28.4     0       +3.2      n/a      0     85730         7b21f13
Top, denser grid, final abstract       4_2_cts       +10.0     0       +28.6     n/a      n/a   85739         1e7b8a9
Top, denser grid, final abstract       5_1_grt       -19.8     -412.5  -6.3      0        n/a   85769         1e7b8a9
Top, denser grid, final abstract       5_2_route     +28.0     0       +2.3      n/a      0     85769         1e7b8a9
Top, denser grid, final abstract       6_final       +28.1     0       +5.1      n/a      0     85771         1e7b8a9
make signoff, clean checkout           5_1_grt       -12.9     -24.8   -0.3      0        n/a   85785         1d29038
make signoff, clean checkout           5_2_route     +31.3     0       +5.4      n/a      0     85785         1d29038
make signoff, clean checkout           6_final       +40.7     0       +4.6      n/a      0     85788         1d29038
Top, slew ECO stage                    5_4_eco_slew  +30.1     0       +4.6      n/a      0     85790         00eb8d1
Top, slew ECO stage                    6_final       +30.1     0       +4.6      n/a      0     85790         00eb8d1
Sign-off steps, clean checkout         5_1_grt       -12.9     -24.8   -0.3      0        n/a   85785         00eb8d1
Sign-off steps, clean checkout         5_2_route     +31.3     0       +5.4      n/a      0     85785         00eb8d1
Sign-off steps, clean checkout         5_3_eco       +30.8     0       +4.6      n/a      0     85788         00eb8d1
Sign-off steps, clean checkout         6_final       +30.1     0       +4.6      n/a      0     85790         00eb8d1
Top, long wires, stages packed         5_1_grt       -168.1    -422.4  +2.3      0        n/a   n/a           1f70828, tree
Top, long wires, stages spread         4_2_cts       +1.7      0       +28.6     n/a      n/a   85909         4885f61
Top, long wires, stages spread         5_1_grt       -43.8     -179.5  -12.8     0        n/a   86002         4885f61
Top, long wires, M2 eased in strips    5_1_grt       +3.4      0       -5.6      0        n/a   86002         823a815
Top, long wires, M2 eased in strips    5_2_route     +46.7     0       -4.5      n/a      0     86002         823a815
B partition, saturation flag           6_final       +50.1     0       +15.3     n/a      0     5036          9e68aeb, tree
B top, commit rule alone               6_final       +30.1     0       +4.6      n/a      0     85790         372c336, tree
Partition at 52%                       5_1_grt       -60.5     -60.5   +14.3     0        n/a   5044          42ee914
Partition at 52%                       5_2_route     -59.7     -59.7   +11.7     n/a      0     5044          42ee914
Partition at 52%, routed ECO           6_final       +20.3     0       +11.6     n/a      0     5044          42ee914
Partition at 52%, sign-off             6_final       +24.9     0       +10.8     n/a      0     5044          42ee914
Partition at 52%, slew in routed ECO   6_final       +69.5     0       +10.8     n/a      0     n/a           deb4653
Top at 52%, first                      5_1_grt       -9.2      -11.5   -0.4      0        n/a   n/a           42ee914
Top at 52%, first                      5_3_eco       +4.4      0       -0.6      n/a      8     n/a           42ee914
Top at 52%, planned wires              5_1_grt       -7.9      -64.5   -8.0      0        n/a   83356         ad11ea2
Top at 52%, planned wires              5_2_route     +63.1     0       -11.2     n/a      0     83356         ad11ea2
Top at 52%, planned wires              5_3_eco       +66.1     0       +10.2     n/a      0     83355         ad11ea2
Top at 52%, planned wires              6_final       +65.6     0       +12.6     n/a      0     83356         ad11ea2
Clean make signoff, partition          6_final       +77.4     0       +9.4      n/a      0     5009          f00aa52
Clean make signoff, top                5_3_eco       n/a       n/a     n/a       n/a      stop  n/a           f00aa52
Resumed make signoff, top              5_3_eco       +49.8     0       +12.1     n/a      13    n/a           57ca160
Resumed make signoff, top              6_final       +47.2     0       +12.1     n/a      0     83363         57ca160
Clean make signoff, partition          6_final       +77.4     0       +9.4      n/a      0     5009          77ba4c8
Clean make signoff, top                5_1_grt       -29.3     -768.1  -4.6      0        n/a   83355         77ba4c8
Clean make signoff, top                5_2_route     +12.3     0       +3.9      n/a      0     83355         77ba4c8
Clean make signoff, top                5_3_eco       +18.2     0       +13.0     n/a      0     83357         77ba4c8
Clean make signoff, top                6_final       +18.4     0       +14.1     n/a      0     83358         77ba4c8
Clean make signoff, partition          6_final       +77.4     0       +9.4      n/a      0     5009          004b604
Clean make signoff, top                5_1_grt       -29.3     -768.1  -4.6      0        n/a   83355         004b604
Clean make signoff, top                5_2_route     +9.9      0       +3.9      n/a      0     83355         004b604
Clean make signoff, top                5_3_eco       +16.1     0       +12.7     n/a      0     83357         004b604
Clean make signoff, top                6_final       +15.7     0       +13.8     n/a      0     83358         004b604
Commit-rule route, top of 77ba4c8      6_0_route     n/a       n/a     n/a       n/a      2     n/a           f348e75
B partition, base of 004b604           6_final       +74.1     0       +10.0     n/a      0     5009          0e6256d
Commit-rule top, base of 004b604       6_0_route     n/a       n/a     n/a       n/a      0     n/a           0e6256d
B top, reset from its root             6_final       +13.9     0       +10.4     n/a      0     83358         d1baba9
B top, branch from a reset copy        6_final       +11.5     0       +10.4     n/a      0     83358         d1baba9, tree
B top, reset net routed again          6_final       +15.3     0       +10.4     n/a      0     83358         d1baba9, tree
B top, reset net kept, tapped          6_final       +13.9     0       +10.4     n/a      0     83358         0e6256d
Release 1.0, partition                 6_final       +77.4     0       +9.4      n/a      0     5009          5d69afd
Release 1.0, top                       5_1_grt       -16.3     -108.8  -2.2      0        n/a   83370         5d69afd
Release 1.0, top                       5_2_route     +60.5     0       +9.0      n/a      0     83370         5d69afd
Release 1.0, top                       5_3_eco       +76.5     0       +12.2     n/a      0     83371         5d69afd
Release 1.0, top                       6_final       +76.0     0       +12.2     n/a      0     83372         5d69afd
Release 1.0, B partition               6_final       +74.1     0       +10.0     n/a      0     5009          5d69afd
Release 1.0, commit-rule top           6_0_route     n/a       n/a     n/a       n/a      0     n/a           5d69afd
Trunk repeaters, top                   5_1_grt       -1.4      -3.9    +1.2      0        n/a   83377         84253a4
Trunk repeaters, top                   5_2_route     +40.3     0       +2.3      n/a      0     83377         84253a4
Trunk repeaters, top                   5_3_eco       +40.3     0       +12.9     n/a      0     83377         84253a4
Trunk repeaters, top                   6_final       +38.6     0       +9.6      n/a      0     83378         84253a4
Reset net by halves, top               5_4_eco_slew  +38.6     0       +9.6      n/a      0     83378         8ea4d06
Reset net by halves, top               6_final       +38.6     0       +9.6      n/a      0     83378         8ea4d06
B top, flag nets side by side          6_final       n/a       n/a     n/a       n/a      0     n/a           ab1c71b, tree
B partition, spaced ECO nets           6_final       +69.5     0       +10.8     n/a      0     5045          8ea4d06
B top, spaced ECO nets                 6_final       +38.6     0       +9.5      n/a      0     83378         8ea4d06
Release 1.1, partition                 6_final       +69.5     0       +10.8     n/a      0     5045          cdf7495
Release 1.1, top                       6_final       +38.6     0       +9.6      n/a      0     83378         cdf7495
Release 1.1, B partition               6_final       +69.5     0       +10.8     n/a      0     5045          cdf7495
Release 1.1, B top                     6_final       +38.6     0       +9.5      n/a      0     83378         cdf7495
B top, keep-outs in net-name order     6_final       +38.6     0       +9.5      n/a      0     83378         d907e35
Power-up fix, top                      5_1_grt       +3.6      0       +11.7     0        n/a   83345         93b4832
Power-up fix, top                      5_2_route     +54.8     0       +1.5      n/a      0     83345         93b4832
Power-up fix, top                      5_4_eco_slew  +65.5     0       +12.3     n/a      0     83347         93b4832
Power-up fix, top, port hold ECO       5_5_eco_ports +65.5     0       +12.3     n/a      0     83355         3dd4ee7
Power-up fix, top (sign-off)           6_final       +77.1     0       +10.9     n/a      0     83355         1e729ec
Power-up fix, B top (sign-off)         6_final       +74.2     0       +10.5     n/a      0     83355         1e729ec
====================================== ============= ========= ======= ========= ======== ===== ============= ================

Area is the design area reported at the stage (cells, taps and SRAMs). The
records below give cause, fix and figures:

- Partition floorplan size (bf_subarray)
- Threshold plan at synthesis
- Detailed placement rejected by DPL-0033
- Landing gate on the placed partition
- Clock pin moved by the pin placer
- Early sign-off of the top's synthesized netlist
- Scan insertion on the partition
- Clock tree of the partition
- Routing of the partition
- Partition with spares, to GDS and views
- Clock tree of the top
- Top built by make, stopped at global route
- Top placement, zone clock tree and core reset
- make signoff from a clean checkout
- Sign-off runs of the top
- Slew repair on the ECO's extraction
- Sign-off steps from a clean checkout
- Spine straps of the top's power grid
- Long wires of the top planned before placement
- B stepping, metal-only ECO stages
- Partition at 52% of its core
- Top around the 52% partition
- Abstract and timing views of the top
- B stepping: the partition on the clean base (section 5 of the ECO stages record)
- Sign-off steps from a clean checkout, f00aa52
- Sign-off steps from a clean checkout, 77ba4c8
- Sign-off steps from a clean checkout, 004b604
- B stepping: the commit-rule route traced (section 7 of the ECO stages record)
- B stepping on the base of 004b604 (section 8 of the ECO stages record)
- Release 1.0, 5d69afd
- Top clock trunk repeaters, 84253a4
- Reset net by halves and spaced ECO nets, 8ea4d06
- Release 1.1, cdf7495
- B top ECO route in net-name order, d907e35
- Power-up strobe commit and new base, 93b4832 to a154b0c
