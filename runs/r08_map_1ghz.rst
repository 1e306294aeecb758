=====================================
Run r08: path map of the 1 GHz grade
=====================================

Run r08 maps the paths that fail at 1 GHz before any RTL change. It has two
parts, both with the grade's constraints (``grade_1ghz/constraints``: core
clock 1.000 ns, 30 ps setup uncertainty, crossing bounds 1,000 ps) and
``grade_1ghz/flow/path_map.tcl``, which groups the failing setup endpoints
at SS by start and end unit or port.

1. The release 1.1 RTL (``rtl/`` with ``eco/rtl.patch``) through synthesis at
   1,000 ps, floorplan, placement with scan flops and chains, repair and
   detailed placement (``make grade-dplace``, commit ``660b144``, empty grade
   patch, 8 threads, 7 minutes). Clocks are ideal and parasitics are
   placement estimates. OCV and the uncertainties are in.
2. The routed release 1.1 database of run r07 timed against the same
   constraints on its extracted parasitics with the tree propagated.

Placed release 1.1 RTL
======================

The synthesized netlist has 7,882 scan flops in eight chains, and the
floorplan reports 54.1% starting utilization in the released outline.
Repair left four failing endpoints, all paths from the core reset
synchronizer to north-edge outputs.

.. code-block:: text

   full_rate: 4 failing endpoints at SS (cap 20000), worst -34.9 ps, tns -52.8 ps
   u_clocks -> port ldpc_flush        1   -34.9   2  u_clocks.u_core_reset.u_sync.data_out$_DFF_P_/QN / ldpc_flush_req
   u_clocks -> port cpl_valid         1    -6.9   2  u_clocks.u_core_reset.u_sync.data_out$_DFF_P_/QN / cpl_valid
   u_clocks -> port ldpc_wr           1    -5.9   1  u_clocks.u_core_reset.u_sync.data_out$_DFF_P_/QN / ldpc_wr_ready
   u_clocks -> port ldpc_res          1    -5.0   1  u_clocks.u_core_reset.u_sync.data_out$_DFF_P_/QN / ldpc_res_ready

After detailed placement the functional modes read -24.9 ps (TNS -88.6 ps)
and scan shift +497.9 ps, hold +25.2 ps at SS.

Routed release 1.1 at 1 GHz
===========================

On the routed block the clock tree and the wires of the north-edge paths
come in, and 409 endpoints fail in each functional mode, worst -144.3 ps.
Every class touches a core-stream port except the result tag check.

.. code-block:: text

   full_rate: 409 failing endpoints at SS (cap 20000), worst -144.3 ps, tns -26477.2 ps
   class                                  count   worst  levels  worst start / end
   u_clocks -> port cpl_valid                 1  -144.3       2  u_clocks.u_core_reset.u_sync.data_out$_DFF_P_/QN / cpl_valid
   u_clocks -> port ldpc_flush                1  -141.4       2  u_clocks.u_core_reset.u_sync.data_out$_DFF_P_/QN / ldpc_flush_req
   u_clocks -> port ldpc_res                  1  -139.7       1  u_clocks.u_core_reset.u_sync.data_out$_DFF_P_/QN / ldpc_res_ready
   u_clocks -> port ldpc_wr                   2  -133.9       1  u_clocks.u_core_reset.u_sync.data_out$_DFF_P_/QN / ldpc_wr_ready
   port cpl_ready -> u_completion           199  -112.1       2  cpl_ready / u_completion.cpl_data[42]$_DFFE_PP_/D
   port cmd_valid -> u_intake                85  -101.2       2  cmd_valid / u_intake.write_hi[7]$_DFFE_PP_/D
   top -> port ldpc_rd                       63   -88.7       2  _64011_/QN / ldpc_rd_data[53]
   port ldpc_rd -> u_codec                   48   -62.8       5  ldpc_rd_ready / u_codec.drain_entry[0][43]$_DFFE_PP_/D
   u_bridge -> port cmd_ready                 1   -41.9       1  u_bridge.settings_loaded$_SDFFE_PN0P_/QN / cmd_ready
   u_codec -> u_codec                         7   -24.1       9  u_codec.result_next[1]$_SDFFE_PN0P_/QN / u_codec.result_fail[15]$_DFFE_PP_/D
   u_completion -> port cpl_data              1    -2.5       0  u_completion.cpl_data[83]$_DFFE_PP_/QN / cpl_data[83]

Compatibility rate gives the same table, because every failing path is on the
core clock.

Diagnosis
=========

The placed figures hide the problem: with ideal clocks and short estimated
wires the north-edge paths fit, and only the routed block shows how far the
port registers sit from the north edge. Three causes remain.

* The core-stream handshake outputs are gated with the reset synchronizer
  output, which sits at the southwest corner and fans out across the block.
* Port inputs drive unit logic and wide register enables (``cpl_ready`` loads
  96 enables of the completion register) far from the pins.
* The result tag check of release 1.1 compares the tag with an entry selected
  by the result index, nine levels deep.

The fixes are plan items 1 to 3 of the specification, section 14.3: a
registered slice on every core stream, a two-level core reset, and a
registered copy of the waiting sector's slot and page. Nothing else fails,
so no other unit changes.
