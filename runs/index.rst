Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup at
the slow corner, hold is at the fast corner, both with ideal clocks before the
clock tree. Overflow counts congested gcells after global routing with ten
congestion iterations. Area is standard-cell area without the SRAMs.

===  ==========  ========  ========  =========  ========  ========  ==========  ====================================
Run  Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC       Area (µm²)  Record
===  ==========  ========  ========  =========  ========  ========  ==========  ====================================
r01  placement   -1.907    -511.3    -0.278     216       not run   766,014     r01_first_placement.rst
r02  placement   +0.124    0.000     -0.278     98        not run   713,627     r02_pipelined_products.rst
r03  placement   -0.275    -2.606    -0.269     103       not run   716,376     r03_test_select_path.rst
r04  placement   -0.028    -0.104    -0.282     3         not run   711,087     r04_registered_test_select.rst
r06  placement   -0.046    -0.200    -0.282     0         not run   711,542     r06_stitched_placement.rst
r05  global rt.  -2.92     n/a       -0.74      0         not run   n/a         r05_clock_tree_trial.rst
r07  sign-off    -1.363    -32.0     -0.057     0         see rec.  see rec.    r07_first_full_pass.rst
r08  clock tree  -0.410    -1.200    n/a        n/a       not run   n/a         r08_clock_tree_depth.rst
r09  sign-off    -2.022    -60.1     -0.025     0         0         815,140     r09_renamed_port_registers.rst
r10  clock tree  -0.045    -0.315    n/a        n/a       not run   n/a         r10_tree_and_long_nets.rst
r11  sign-off    -1.909    -53.1     +0.013     0         0         810,660     r11_reworked_tree.rst
r12  sign-off    -1.323    -35.1     -0.034     0         0         813,530     r12_long_net_bound.rst
r13  sign-off    -0.542    -5.18     +0.008     0         0         814,120     r13_second_eco_round.rst
r14  ECO timing  -0.542    -5.18     n/a        n/a       not run   n/a         r14_eco_correlation.rst
r15  global rt.  -0.474    -42.3     -0.029     0         not run   n/a         r15_root_cluster_tree.rst
r16  placement   -0.129    -2.19     n/a        76        not run   n/a         r16_sram_interface_and_floorplan.rst
r17  sign-off    -0.477    -4.07     -0.051     0         0         839,303     r17_root_cluster_signoff.rst
r18  sign-off    -1.844    -18.9     -0.215     0         0         838,438     r18_sram_interface_signoff.rst
r19  sign-off    -0.037    -0.044    +0.021     0         0         839,677     r19_work_bank_row_split.rst
r20  ECO round   -0.459    -5.48     +0.017     0         0         n/a         r20_tree_detours_removed.rst
r21  sign-off    -0.404    -7.57     +0.021     0         0         845,392     r21_eco_long_nets_release_1_1.rst
r22  sign-off    +0.080    0.000     +0.021     0         0         854,200     r22_wide_adder_carry_trees.rst
r23  sign-off    +0.080    0.000     +0.021     0         0         854,200     r23_clean_checkout_release.rst
r24  sign-off    +0.017    0.000     +0.020     0         0         853,528     r24_tree_fanout_split_trial.rst
r25  final       +0.080    0.000     +0.021     0         not run   n/a         r25_release_1_2_clock_recheck.rst
r26  sign-off    +0.017    0.000     +0.020     0         0         853,528     r26_tree_split_release_1_3.rst
===  ==========  ========  ========  =========  ========  ========  ==========  ====================================

Run r05 is a trial of the clock-tree and routing stages on the netlist of r01;
its timing is after the clock tree, with propagated clocks, and is not
comparable with the rows above. Run r07's figures are the sign-off's, on the
extracted final layout (routing overflow is at global route; the router's
checker found no marker). Run r08's are the flow's after the tree, on r07's
placed database with other tree settings. Run r09's are the sign-off's (DRC
on the kit's main deck; area is the command's cell_area_um2 figure), and run
r10's the flow's after the tree, on r09's placed database with the changes
that its record lists. Runs r11 to r13 are sign-off figures like r09's (r13's overflow is r12's global route).
Run r14 re-times r13's final database with the ECO's own set-up after its
correction, and its figures equal r13's sign-off figures. Run r15's are the
flow's at global route after repair with the rebuilt clock tree, and run r16's
the flow's at placement with the SRAM wrapper registers packed at their pins
(its overflow is the placement report's global route). Runs r17 to r19 are
sign-off figures like r09's, each from one make signoff of a clean checkout.
Run r20 stopped in its third ECO round; its figures are the ECO's reading of
the extracted layout at the start of that round. Run r21's are sign-off
figures like r19's. Run r22's are the sign-off's after its fanout stage,
which ran in the same checkout on the fourth ECO round's database. Run r23's are
sign-off figures from one make signoff of a clean checkout of commit d56757c,
fanout stage included, and equal run r22's. Run r24's are sign-off figures
from a side branch that splits tree nets at the tree stage, run from the tree
stage on in a checkout with run r23's placement; it is a trial, not a
release. Run r25's figures are the fourth ECO round's reading of the
extracted layout, for release 1.2's flow built again from a clean checkout;
no whole sign-off ran on it, and its record is the clock check on the
sign-off parasitics of each corner. Run r26's are sign-off figures of the
tree-stage split built from a clean checkout (release 1.3).
