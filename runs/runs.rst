========
Run list
========

Every run that decided something is listed below, oldest first. Timing is
at SS with 5% derates, the SRAMs' 10%, and the 28 ps setup and 8 ps hold
uncertainty, with ideal clocks. Hold is the worst hold slack before any hold
repair. No run has been routed, so overflow and DRC counts are not yet
available. The repository had no commit during these runs, so the state is
that of the work tree.

====================================== ============ ========= ======= ========= ======== ===== ============= ================
Run                                    Stage        WNS (ps)  TNS     Hold (ps) Overflow DRC   Area (um2)    Git state
====================================== ============ ========= ======= ========= ======== ===== ============= ================
First partition RTL, 27,159 cells      3_place      +142.1    0       +6.3      n/a      n/a   4954          no commit, tree
Soft pin bands, RTL at 19,648 cells    3_place      +166.5    0       -0.7      n/a      n/a   4459          no commit, tree
Supply fix and FIRM centre pins        3_place      +176.0    0       -0.7      n/a      n/a   4460          no commit, tree
Centre pins on the M5 tracks           3_place      +181.3    0       -0.7      n/a      n/a   4459          no commit, tree
====================================== ============ ========= ======= ========= ======== ===== ============= ================

Area is the design area reported at the stage (cells, taps and SRAMs). The
records below give cause, fix and figures:

- Partition floorplan size (bf_subarray)
- Threshold plan at synthesis
- Detailed placement rejected by DPL-0033
- Landing gate on the placed partition
- Clock pin moved by the pin placer
- Early sign-off of the top's synthesized netlist
