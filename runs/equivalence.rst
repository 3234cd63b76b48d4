Equivalence of the routed netlist
=================================

The project's equivalence steps, ``equivalence-layout`` and ``equivalence``, have been removed from
CI, from ``make signoff`` and from the flow, and ``signoff/pending`` no longer lists ``equivalence``.
They repeated two checks of the sign-off command with the team's equivalence tool: ``equiv``, which
proves the final netlist equal to the synthesized one, and ``rtl``, which matches the final netlist to
the RTL. Both passed in run ``signoff_final`` (6 of 6 and 7 of 7 items), the sign-off command is the
project's sign-off, and the listed miss was a miss of the repeat, not of the design. CI now runs the
sign-off command's ``equiv`` check on its own. This record keeps what the removed steps found.

The project's equivalence step gave no verdict in 3,600 s while it compared the routed netlist with
the RTL in one proof. Its method then became two proofs that chain, with a third run that must fail:

1. the synthesized netlist against the routed one, gate against gate, from the reset;
2. the same job on a routed netlist whose ``s_axil_rdata[0]`` port buffer is an inverter, which
   must end not equivalent;
3. the RTL against the synthesized netlist, from the reset, with the synthesis steps and a register
   map of array elements as hints, in 900 s.

The runs that found where the old proof stalled, the tool's own terms and its messages are in
``tools/equivalence.rst``. In short: the old job named no reset; two copied broadcast registers of
the crossbar stayed without a partner and left every SRAM input open; and the proof stalls where
synthesis lowers word-level arithmetic (the FMA lanes' multipliers and adders, the reciprocal unit)
to full adders. Every gate-level step after that proves in seconds.

Results on the final layout
---------------------------

CI's clean-checkout build of commit ``82ccd16``, whose layout is byte for byte the release 1.0 layout
of ``signoff_final``, ran ``make equivalence-layout`` and ``make equivalence``:

.. code-block:: text

   layout: PASS, exit 0 (passes at 0) after 22 s: equivalent
   bad:    PASS, exit 1 (passes at 1) after 25 s: not equivalent
   rtl:    FAIL, exit 2 (passes at 0) after 889 s: no answer, budget spent

The first two took 50 s with the reference, and CI counted the step ``equivalence-layout`` as passed. The
RTL proof was the listed miss ``equivalence``.

Left open when the steps were removed
-------------------------------------

- The RTL proof gave no verdict, so the chain was never closed. The sign-off command's own ``equiv``
  and ``rtl`` checks pass on the same netlist.
- The gate-against-gate proof found the inverted port buffer in 18 s, but gave no answer in 600 s
  for one AND2 gate of the datapath made an OR2. Its bad case showed that the job fails on a fault at
  a port, not that it finds every deep fault in its time.
- Both proofs held ``scan_en`` at 0 and left ``scan_out`` out; the shift simulation checks the scan
  path. Glitches on clocks and resets were not looked for.
