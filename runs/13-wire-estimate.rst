Run 13: the flow's wire estimate against sign-off's extraction
==============================================================

Run 10 repaired hold at the fast corner to +0.15 ns on global-route
parasitics, and sign-off (run 11) found +0.006 ns at the ring SRAM's
``A_DIN[11]``. The APB crossing had needed a flow bound 0.8 ns inside its
8.51 ns for the same kind of reason. We timed run 10's routed database
(``base/6_final.odb``) one corner a session in OpenROAD, with three sets of
parasitics: the platform's layer values with a fresh global route (what the
flow repaired against), the flow's own extraction (``6_final.spef``), and the
SPEF of sign-off run 11. The sessions read ``constraints/func.sdc`` with
propagated clocks. No layout was built in this run.

Cause
-----

The path to ``A_DIN[11]`` at the fast corner, stage by stage::

                                   global route   flow RCX   sign-off
   load of net place14060          78.5 fF        45.6 fF    40.6 fF
   slew at A_DIN[11]               0.163 ns       0.093 ns   0.084 ns
   SRAM library hold time          0.282 ns       0.340 ns   0.347 ns
   slack                           +0.163 ns      +0.026 ns  +0.006 ns

Most of the gap arises in the wire estimate of one 430 um net into the SRAM:
the platform's values give Metal3 0.183 fF/um at every corner, where the
extraction gives 0.097 fF/um on that net at typical and sign-off scales
capacitance by 0.88 at the fast corner. The larger estimated load slows the
input edge, and the SRAM's hold time falls with a slower data edge (0.28
against 0.35 ns), so the estimate was kind twice over. The platform's wire
resistance is also about six times the extraction's (2.5 against 0.44
ohm/um on Metal2), and its via resistance a tenth (2 against 20 ohm a cut).
The flow's final extraction used the platform's older rules file, not the
kit's rules that sign-off reads, which accounts for the remaining 20 ps.

Correction
----------

``scripts/fit_rc.py`` (``make rc-fit``) fits per-layer resistance and
capacitance to the routed DEF and sign-off's typical SPEF, weighting each net
by its length, and writes ``flow/scripts/set_rc.tcl`` with each corner's
values (capacitance times 1.12 at slow and 0.88 at fast, as sign-off scales
it). The flow reads it as ``LAYER_PARASITICS_FILE``, and ``RCX_RULES`` now
names the kit's rules::

   fit_rc: 17912 nets, capacitance rms error 18.9 %, resistance rms error 0.5 %
   fit_rc: Metal2 0.1371 fF/um, 0.4361 ohm/um
   fit_rc: Metal3 0.1590 fF/um, 0.4407 ohm/um
   fit_rc: Metal4 0.1265 fF/um, 0.4328 ohm/um
   fit_rc: Metal5 0.1824 fF/um, 0.4403 ohm/um
   fit_rc: Via1 20.06 ohm

The capacitance per micron of single nets still spreads from 0.08 to 0.25
fF/um with their neighbours (long Metal5 nets over the SRAMs are the
lowest), which no layer value can follow.

Figures before and after
------------------------

Endpoint slacks of the same database with a fresh global route, compared
with sign-off's, endpoint by endpoint (estimate minus sign-off; positive
means the estimate is kinder):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Platform values
     - Fitted values
   * - ``A_DIN[11]`` of the ring SRAM, hold, fast
     - +0.153 ns
     - +0.062 ns
   * - All hold endpoints within 1 ns, fast (10,414)
     - mean +0.031, spread 0.042 ns
     - mean +0.009, spread 0.015 ns
   * - SRAM inputs among them (586 and 607)
     - mean +0.096, spread 0.070, worst +0.372 ns
     - mean +0.010, spread 0.032, worst +0.108 ns
   * - APB crossing endpoints, setup, slow (720)
     - mean +0.476, spread 0.257, worst +1.103 ns
     - mean -0.023, spread 0.156, worst +0.365 ns
   * - All setup endpoints within 1 ns, slow (326)
     - mean +0.008, spread 0.038 ns
     - mean -0.005, spread 0.033 ns

With the fitted values the flow's hold margin at the SRAM inputs is close to
sign-off's on average, and the flow's settings change accordingly:
``HOLD_SLACK_MARGIN`` from 0.15 to 0.1 ns (the spread of single SRAM nets,
up to 0.1 ns), ``SETUP_SLACK_MARGIN`` from 0.25 to 0.1 ns. The APB crossing
keeps a tighter bound in ``constraints/flow.sdc``, 8.11 ns instead of 7.7 ns.
Those are long paths through 25 gates of address decode, and single ones still
read up to 0.37 ns kinder with the fitted values, so a bound 0.4 ns inside
the 8.51 ns covers the worst case seen. A tighter bound is the right answer
here, not a larger margin everywhere, because the spread belongs to these
paths alone.

The last difference comes from single nets whose neighbours the estimate
cannot know. The timing ECO (``flow/scripts/eco_timing.tcl``, ``make eco``)
therefore repairs on the kit's extraction, scaled per corner as sign-off
scales it (``flow/scripts/extract.tcl``), and the clock report reads the
same extraction. Run 15 gives the figures of the first layout built with the
fitted values.

Not checked: the typical corner, and setup at fast and hold at slow. The
fit rests on one layout; ``make rc-fit`` repeats it on a later one.
