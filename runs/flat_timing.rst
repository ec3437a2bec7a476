Flat timing by mode and corner
==============================

Flat timing now runs in ``func`` and ``shift`` at the slow, typical and fast
corners, six sessions in all, each with only its own corner's Liberty. Every
session reads each level's netlist and that corner's extraction (maximum RC at
slow, nominal at typical, minimum at fast), the top's once and the partition's
for each of the four copies. Before, one nominal extraction per level served
every corner and only ``func`` was run.

Two sets of databases were timed. The first is the signed-off state of commit
dd3c1bb, with the extractions of each level's own sign-off run. The second is
the current layout flow's output after the arbiter change, the final netlists
and the per-corner extractions that the flow now writes in the way sign-off
extracts. These were copied into ``build/flat_timing_flowdb`` under the names
that the sign-off runs use, and ``make flat_timing`` was pointed at both with
``TOP_SIGNOFF_DIR`` and ``BLOCK_SIGNOFF_DIR``.

Results
-------

Slacks in ns. Insertion is the latest register's clock arrival and skew the
spread over the tree's registers, both on late arrivals, SRAM clock pins left
out. In ``shift`` the core_clk and pclk columns are scan_clk at the registers
of that tree. The other pclk trees are within 0.02 ns of pclk0.

==========  =====  ======  =======  ======  ===================  ===================
databases   mode   corner  setup    hold    core_clk insertion,  pclk0 insertion,
                                            skew                 skew
==========  =====  ======  =======  ======  ===================  ===================
dd3c1bb     func   slow    -0.068   +0.199  3.25, 0.57           1.47, 0.06
dd3c1bb     func   typ     +2.410   +0.108  2.08, 0.34           0.94, 0.04
dd3c1bb     func   fast    +3.001   +0.042  1.42, 0.22           0.65, 0.04
dd3c1bb     shift  slow    +11.408  +0.199  3.28, 0.57           5.77, 0.06
dd3c1bb     shift  typ     +16.052  +0.108  2.10, 0.34           3.69, 0.04
dd3c1bb     shift  fast    +18.646  +0.001  1.43, 0.22           2.54, 0.04
flow        func   slow    +0.311   +0.211  3.10, 0.45           1.48, 0.06
flow        func   typ     +2.378   +0.145  2.00, 0.29           0.94, 0.04
flow        func   fast    +2.994   +0.052  1.37, 0.21           0.65, 0.04
flow        shift  slow    +11.686  +0.211  3.14, 0.45           5.80, 0.06
flow        shift  typ     +16.389  +0.145  2.02, 0.29           3.70, 0.04
flow        shift  fast    +19.028  +0.052  1.39, 0.21           2.53, 0.04
==========  =====  ======  =======  ======  ===================  ===================

Against the nominal figures recorded before, for dd3c1bb in ``func``:

======  ==========================  ==========================
corner  setup, nominal -> own       hold, nominal -> own
======  ==========================  ==========================
slow    +0.130 -> -0.068            +0.182 -> +0.199
typ     +2.403 -> +2.410            +0.108 -> +0.108
fast    +2.964 -> +3.001            +0.047 -> +0.042
======  ==========================  ==========================

The worst hold paths on the flow's databases are the partition's SRAM write
data, into ``u_port1/u_header_sram.u_macro/A_DIN[1]`` at slow,
``u_port0/u_payload_sram.u_macro/A_DIN[7]`` at typical and
``u_port3/u_tx_path.u_replay_buffer.u_macro/A_DIN[29]`` at fast, in both
modes. On dd3c1bb the thinnest is the ``shift`` output ``scan_out[14]`` at
fast (+0.001 ns), from the tester's reference set against the top's own
registers as sign-off sets it.

Setup at slow on dd3c1bb
------------------------

The miss lay wholly in the top, on the arbiter's consumed-count path::

  Startpoint: u_arbiter0.reserved_for_q[9]$_DFFE_PP0P_
  Endpoint: u_arbiter0.data_consumed_q[26]$_DFFE_PP0P_
    -0.068   slack (VIOLATED)

The top alone in the router's timer gave the same -0.067 ns on the same
files, while the top's sign-off run then recorded +0.165 ns. The arbiter's
count update has since moved to a commit register and the flow's extraction
now matches sign-off's. On the flow's databases the worst setup path at slow
is the partition's header SRAM read into
``u_port2/u_ingress_read.header_capture[0]`` at +0.311 ns.

Hold in shift
-------------

In ``shift`` scan_clk reaches a partition's pclk tree over the top's scan
trunk and the partition's pclk mux, 1.1 ns (fast) to 2.5 ns (slow) after the
partition's core_clk tree. Without an exception, 212 functional data pins
(``D``) of synchronizer first stages fed from the core side missed hold on
dd3c1bb, down to -1.237 ns at slow. The shift constraints hold ``scan_en`` at 1
by case analysis, so every scan flop takes ``SCD`` and never captures ``D``,
but the kit's Liberty checks hold at ``D`` whatever ``SCE`` is.

The script therefore sets a hold false path in ``shift`` to the ``D`` pin of
every synchronizer first stage, found by the flow's own name pattern
(``*stage1*``) among the registers of each partition and of the top. Before
the exception is set, the same session proves it for each pin. The pin's
``SCE`` is traced net by net through buffers and inverters alone to a top
port, which must be ``scan_en`` with an even number of inversions, and
``SCE`` must be at 1 under the case analysis. The run fails if one pin falls
short or if no pin is found. Each pin's trace is written to
``flat_<mode>_<corner>_sync_hold.rpt``.

=========  ==============  ===========================
level      excepted pins   inversions on the SCE path
=========  ==============  ===========================
u_port0    106             2 to 8, all even
u_port1    106             2 to 8, all even
u_port2    106             2 to 8, all even
u_port3    106             2 to 8, all even
top        1               0
=========  ==============  ===========================

The counts are the same in all six ``shift`` runs on both sets of databases.
The one at the top is the core reset synchronizer. With the exception in
place, no other hold miss remains in ``shift``. The hold TNS is 0 in every
run, no hold path is left from a core_clk tree register to a pclk tree
register, and the worst path from a pclk tree back to the core_clk tree keeps
+1.18 ns (fast) to +2.87 ns (slow) on the flow's databases.

Bad cases
---------

``make flat_timing_bad`` fails on each of its six cases, as it must, at
typical:

- ``func`` with core_clk at 4 ns: setup -1.074 ns
- ``func`` with 1 ns of hold uncertainty on core_clk: hold -0.842 ns
- a missing partition netlist
- a partition extraction that annotates one net: 84,593 drivers without
  parasitics
- ``shift`` with an SRAM write data pin added to the excepted list: the macro
  has no ``SCE`` pin
- ``shift`` on a partition netlist whose ``u_pclk_sync.stage1[0]`` takes
  ``SCE`` from ``scan_mode``: four pins fail as ``scan_mode, 0 inversions, SCE
  at 1``, which shows that the case value alone would not be enough

Notes
-----

- Each level's extraction annotates every driver with a load, on both sets of
  databases. The 384 drivers without parasitics are the open ``A_DOUT`` pins
  of the write-only SRAM ports, 32 on each of the 12 macros.
- The recorded sign-off limits for insertion and skew hold in every run. The
  core_clk skew at slow is 0.57 ns against 0.6 ns on dd3c1bb and 0.45 ns on
  the flow's databases.
- Not run: flat timing on the new sign-off run folders of the flow's
  databases, which were still being written.
