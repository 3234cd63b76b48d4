First full sign-off
===================

The first whole sign-off run judged the layout of run ``signoff_first``: four lanes, 89,973
synthesized cells and 112,437 placed cells, routed with no router violation. It ran with
``signoff run -j 8 signoff/iue.toml --out build/signoff/full`` in both modes at SS, TT and FF with
extracted parasitics. About 36 GB of the machine's memory were in use at its peak.

Results
-------

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 78 s
           fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], s_axil_araddr[1], s_axil_arprot[0], s_axil_arprot[1], s_axil_arprot[2] and 5 more
   PASS  equiv        6 of 6 items passed, 557 s
   PASS  bench        14 of 14 items passed, 1726 s
   FAIL  electrical   12 of 13 items passed, 2036 s
           fail port_buffers: 60 ports meet logic with no buffer or pad between: s_axil_araddr[10], s_axil_araddr[11], s_axil_araddr[2], s_axil_araddr[3], s_axil_araddr[4] and 55 more
   PASS  slack        36 of 36 items passed, 2040 s
   FAIL  clocks       13 of 16 items passed, 3155 s
           fail port_skew/func/SS/clk: 0.072419 ns (at most 0.046875), u_hbank[0].u_sram.write_data_q[113]$_DFFE_PP_/CLK at 0.3592, mean 0.2867; 2 of 308 port registers over
           fail port_skew/func/TT/clk: 0.056009 ns (at most 0.046875), u_hbank[0].u_sram.write_data_q[113]$_DFFE_PP_/CLK at 0.2664, mean 0.2104; 1 of 308 port registers over
           fail port_skew/func/FF/clk: 0.048025 ns (at most 0.046875), u_hbank[0].u_sram.write_data_q[113]$_DFFE_PP_/CLK at 0.2152, mean 0.1672; 1 of 308 port registers over

Setup and hold passed in both modes at every corner. The worst figures, against those of the
flow's own finishing stage on the same database, are as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off
     - Finishing stage
   * - Setup, functional mode, SS
     - +16.8 ps
     - +13.3 ps
   * - Hold, functional mode, FF
     - +8.1 ps
     - +5.7 ps
   * - Hold, functional mode, SS
     - +22.7 ps
     - +23.4 ps
   * - Setup, shift mode, SS
     - +2,499 ps
     -

The worst setup path runs from ``m_axis_tready`` into ``u_stream_out.fifo_count[3]``. The input
passes two hold buffers on its way, which cost setup on a port budget of 420 ps. All paths that
touch the SRAMs rest on typical-only views and are estimates.

Diagnosis and next steps
------------------------

- ``structure``: the control registers decode word addresses, so ``s_axil_araddr[1:0]`` and
  ``s_axil_awaddr[1:0]`` are unread, and the block ignores ``s_axil_arprot`` and
  ``s_axil_awprot``. These ports belong to the interface and must stay. They need an
  ``[[allow]]`` entry with ``what = "unread_input"`` in ``signoff/iue.toml``, with the reason
  taken from the interface specification.
- ``electrical`` (``port_buffers``): 60 ports reach logic without a buffer, the first of them
  AXI4-Lite address bits. The flow puts no buffer on the ports. The next step is ``buffer_ports`` after the first
  global placement, so that each input and output has its own cell beside its pin.

- ``clocks`` (``port_skew``): sign-off counts the write-data registers of ``u_hbank[0]`` among
  the 308 registers on port paths, and ``write_data_q[113]`` is clocked 72 ps after their mean at
  SS against a bound of 46.9 ps. The clock tree is built with no bound on skew. The next step is
  to find why a port path reaches this register and either register it at the pin or bound the
  skew of the tree.

Passed and unchecked
--------------------

After 3,156 s these checks had passed: lock, placement, size, grid, design, crossings, equiv, lvs,
coverage, bench, parasitics, slack, corners, rtl, power, exceptions, constrained and sdc. frozen,
rebuilt and antenna had nothing to judge. The run was then stopped with the session that started
it, before mutants, gatesim, macros, routing, ir, drc, levels, goals, faults and record had
reported, so it gave no verdict. Gate simulation had been running for 40 minutes on the workload,
whose two windows of two iterations take about ten million cycles, and mutants had built their two
benches. Those checks are unchecked, not passed.

A second run of the layout checks alone (``--only ir,drc,routing,macros,goals``) on the same layout
gave these lines before the session ended. IR drop and goals had not reported then.

.. code-block:: text

   PASS  macros       19 of 19 items passed, 353 s
   PASS  routing      6 of 6 items passed, 622 s
   PASS  drc          3 of 3 items passed, 1040 s
           note: the deck ran on 114 of the die's 570 windows; --seed draws others
