Run r15: clock tree from a root cluster
=======================================

Run r15 rebuilt the clock-tree stage on the placement of commit 44c10ad
(placement at 8 threads, 48,620 instances) and carried its last version
through global routing. Every figure is the flow's own, at the tree stage
with placement parasitics, or at global route.

Cause
-----

In run r13 every clock gate stood at its registers, and 52 copies of unit
gates stood beside the synthesis gates behind them. The builder reached all
111 gates over one die-wide free-running tree and padded it with buf_16 delay
buffers ahead of the gates. That tree ran in idle (19.0% of full load at
slow), clocked the copies about 1.5 ns before the registers that launch their
enables, and drove long wires to the SRAM gates (492 ps of clock-pin slew).

Changes
-------

The tree stage now builds the structure of the specification's clock plan:

- The 17 RTL gates and 52 copies stand in a root cluster at the centre. The
  copies stay beside their unit gate, so every enable net ends at the root
  and none runs to the registers' area twice. Nine buf_8 group buffers and
  two buf_16 drive the cluster, built by the script and not by the builder.
- The always-on registers and the 43 synthesis gates in front of the rest
  hang on a second free-running net from the root.
- The builder grows one tree per clock net (``-clk_nets``) and balances none
  against another.
- Delay chains of sg13g2_buf_2, with a buffer of the driver's size next to
  the loads, balance the branches to the latest register. A chain goes as
  high as the sinks below it allow, is placed at the centre of its loads, and
  is planned in passes on measured arrivals with legalization between passes.

Trials
------

Each line of the table is one run of the tree stage after repair, at slow.

=============================================  ===========  ==========  ========  ========
Version                                        Latest (ns)  Flop skew   Setup     Hold
=============================================  ===========  ==========  ========  ========
Gates at the root, no copies, one root tree    3.00 *       1.65 *      n/a       n/a
Copies at the root, cluster driven by script   2.46 *       1.04 *      n/a       n/a
Chains at the drivers, anywhere                2.79         0.45        -0.075    +0.032
Chains at the loads, below gates only          2.56         0.22        -0.404    -0.013
Chains at the loads, anywhere                  2.65         0.32        -0.073    +0.020
As above, planned at 0.13 ns a buffer          2.49         0.18        -0.126    +0.034
=============================================  ===========  ==========  ========  ========

Figures marked * are before balancing and repair.

- With one root tree, the root cluster was just one more group of sinks of
  the die-wide tree, and its gates took the clock at 0.87 ns after four
  buf_16 levels. Gates behind unit gates waited for the unit's whole tree.
- Chains placed at their drivers crowded the root cluster, which stands on
  the register file. Legalization moved them up to 80 µm and added 0.25 ns to
  the latest register.
- With chains only below gates, the synthesis gates on the always-on net were
  clocked 1.4 ns before their registers, and an enable path from the
  ``mbist_en`` port to ``_69296_/GATE`` missed by 0.40 ns. Chains ahead of
  those gates give the enables that time back. They are small cells shared by
  many branches, so they cost little in idle.
- Counting a buffer at 0.1 ns overshot the latest register by 0.1 ns once
  legalized. At 0.13 ns, with legalization before each pass, the passes stop
  short and then fill up (464, 118 and 30 buffers).

Last version::

    cts: balanced, clk     both  at slow insertion 2.164 to 2.498 ns (mean 2.404), skew 0.333 ns
    cts: after repair, setup WNS -0.126 ns (TNS -0.126) at slow, 2.325 ns at fast; hold WNS 0.072 ns (TNS 0.000) at slow, 0.034 ns (TNS 0.000) at fast
    cts: after repair, clk     flops at slow insertion 2.314 to 2.493 ns (mean 2.390), skew 0.179 ns
    cts: after repair, clk     both  at slow insertion 2.152 to 2.493 ns (mean 2.390), skew 0.342 ns

The SRAM clock pins lead the registers by 0.2 ns by design, which makes up
most of the skew over both.

Idle power at the tree stage
----------------------------

The power check was run on the netlist of the last version with placement
parasitics (not extracted, so an estimate) for both corners:

=========  ==============  ==============  =======
Corner     Idle cells      Full cells      Ratio
=========  ==============  ==============  =======
slow       3.347 mW        24.415 mW       13.7%
typical    4.199 mW        30.132 mW       13.9%
=========  ==============  ==============  =======

Run r13's final netlist gave 4.819 mW and 25.364 mW (19.0%) at slow.

Global route
------------

The global-route stage on the last version's tree::

    grt: global route leaves 0 congested gcells
    grt: global route, setup WNS -2.935 ns (TNS -242.723) at slow; hold WNS -0.247 ns at slow, -0.427 ns (TNS -7.953) at fast
    grt: timing repaired, setup WNS -1.063 ns (TNS -44.692) at slow; hold WNS 0.041 ns at slow, -0.029 ns (TNS -0.033) at fast
    grt: long nets driven, setup WNS -0.474 ns (TNS -42.326) at slow; hold WNS 0.041 ns at slow, -0.029 ns (TNS -0.033) at fast

Run r12's global route, which r13 used, ended at -0.641 ns (TNS -51.7). The
worst paths before repair were data paths in ``u_spectral`` (a register
output on 0.30 pF and an a21oi_1 on 0.24 pF, 3 ns of slew), not clock paths.

Not checked
-----------

The trials ran at 6 or 8 threads, on scratch copies of the database, so the
full run's figures will differ slightly. Routing, extraction and sign-off of this tree are the subject
of the next full run.
