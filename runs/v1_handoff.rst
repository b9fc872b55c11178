Run v1: hand-off views that read alone
======================================

Release 1.1 handed over SDC copies that sourced the sign-off command's
port-budget procedure, Liberty views of the functional mode only, and a SPEF
from the layout tool's own extractor. This run rebuilt the hand-off of both
released databases (frozen as in run r5, ECO as in run e2; the final DEFs
are byte-equal to those runs') with ``make handoff RUN=r5 ECO_RUN=e2``, then
ran ``make handoff-timing``, ``make handoff-views`` and the reports against
the sign-off folders of runs r5 and e2. Sign-off itself was not run again.

What changed
------------

- Each mode and corner has its own SDC, ``apatite_hiz_<mode>_<corner>.sdc``.
  The port budgets name the register clock pin that the procedure picks at
  that corner, a comment gives the pin's early and late arrival and the
  register mean, and ``arrivals.tsv`` lists them all. Nothing is sourced.
- Timing models exist for scan shift as well, six per database.
- The SPEF now comes from OpenROAD's extractor with sign-off's cut
  resistances. The layout tool's extractor gave 152.4 pF against sign-off's
  141.0 pF on the frozen layout (49.4 against 74.8 pF of coupling), which
  cost 6.8 ps of setup at SS in a fresh session. The new SPEF equals
  sign-off's ``parasitics/*.spef`` of both runs but for the date line.

The procedure's layout-tool branch averages the register arrivals over a
slightly different set than sign-off's timer, so 17 of the 18 reference pins
differ from the ones in sign-off's ``effective.sdc``. Both sit within 0.1 ps
of the mean, and the slacks below show the effect.

Read alone
----------

``make handoff-timing`` copies each hand-off folder into an empty folder and
times it there with the kit's Liberty only (the update's for the ECO), an
empty HOME and a PATH without the sign-off command. Worst slack in ps,
hand-off against sign-off:

==============  ===============  ===========  ===============  ===========
mode, corner    frozen setup     frozen hold  ECO setup        ECO hold
==============  ===============  ===========  ===============  ===========
func SS         60.4 / 60.5      26.8 / 26.8  32.4 / 33.2      30.2 / 30.2
func TT         193.7 / 193.7    17.0 / 17.0  193.5 / 193.5    19.8 / 19.8
func FF         228.0 / 228.0    9.3 / 9.3    227.8 / 227.8    11.8 / 11.8
shift SS        4369.2 / 4369.0  26.8 / 26.8  4359.4 / 4359.2  30.2 / 30.2
shift TT        4468.4 / 4468.0  17.0 / 17.0  4462.4 / 4461.9  19.8 / 19.8
shift FF        4519.5 / 4519.4  10.4 / 10.3  4515.0 / 4514.9  11.8 / 11.8
==============  ===============  ===========  ===============  ===========

The largest difference is the ECO's functional setup at SS, 0.7 ps. We did
not trace it to a path. The two bad cases were refused::

    bad case bad_source: refused as it should be (exit 1): sources 88 source x.tcl
    bad case bad_port: refused as it should be (exit 1): missing input rst_n

Views against the block
-----------------------

``make handoff-views`` times each model in a wrapper with ``BUFx2`` drivers
and 4 fF loads, with the budgets turned into figures from ``arrivals.tsv``
(late arrival on maximum delays, early on minimum), and the block's netlist
and SPEF with the hand-off SDC. Per port group, view less block (ps, both
databases, all three corners):

=============  ===================  ===================  =========================
group          func setup / hold    shift setup / hold   cause beyond 2 ps
=============  ===================  ===================  =========================
``ras_*`` in   -0.4 to +1.5 / +0.9  -0.4 to +1.5 / +0.9  none
``res_*`` in   within 0.1           within 0.1           none
``l2_in_*``    -2.2 / +2.2          -5.2 / -27.9         lumped pin (func), one
                                                         clock on two ports (shift)
``scan_in``    +267.6 / +4.2        -3.5 / +4.2          clock-latency exception
                                                         (func setup), lumped pin
outputs        -8 to -35            -1 to -30            reconvergence credit;
                                                         one clock on two ports
                                                         (``l2_out``, shift)
=============  ===================  ===================  =========================

The causes, from the paths that the check logs for each difference:

- Reconvergence credit. The block's output paths and its reference pin share
  the top of the clock tree, and the timer gives back the early-late spread of
  that shared part (13.9 ps on ``ras_ready`` at SS). A model cannot know it.
  The check times the block once more without the credit, and every output
  difference of this kind then agrees with the view within 2 ps.
- Lumped pin. A Liberty pin carries its net's whole capacitance (13.8 fF on
  ``scan_in[15]``), so the ``BUFx2`` driver sees no resistive shielding and
  comes out slower (13.7 against 11.0 ps on ``l2_in_data[72]`` at FF). Input
  hold reads up to 4.2 ps better in the view at ``scan_in`` and 2.2 ps at
  ``l2_in_*``, and setup a little worse.
- Clock-latency exception. In functional mode the scan pins are bounded by
  ``set_max_delay -ignore_clock_latency`` between the clocks, and the model
  has folded the latency into its arcs, out of the exception's reach. The
  scan pins carry no data in that mode.
- One clock on two ports. In shift mode ``scan_clk`` drives ``clk`` and
  ``fab_clk``, and the model hangs the L2 checks and arcs on ``clk`` while the
  block clocks them from the fabric tree. The view is pessimistic there, by up
  to 27.9 ps of hold at ``l2_in_*``.

Each non-credit cause stands with its bounds in
``flow/handoff_view_differences.tsv``, and the check fails on any difference
outside them. Without that file the frozen views were refused (16 groups).

The earlier -4.2 ps
-------------------

Release 1.1 reported -4.2 ps of hold at FF on ``l2_in_data`` for the frozen
view timed without drivers. The same reading on the new view gives +0.6 ps
against +9.3 ps in the block (``l2_in_data[225]`` into
``u_l2_pipe.g_group[3].stage1_group[18]``). Dropping the drivers takes the
data driver's 11.8 ps off the arrival and the clock driver's 5.2 ps off the
capture, and the model's hold arc grows by 3.7 ps at a zero input slew. The
budget figure still holds the clock driver (175.8 ps is the reference pin's
early arrival with it), so only the specification's driver gives a
consistent reading. With it the view reads +10.9 ps, within 1.6 ps of the
block. The old views counted the budget from a session without the clock
driver, which gave the older and lower figure.

Not done
--------

The reference pins were not made to equal sign-off's (the other timer took
107 s a session against 5 s). The ECO's 0.7 ps was not traced. The hand-off
check's own reading of each SDC is not seen to fail on a bad SDC of its own,
only through the writer's refusal of an unresolved variable and the
read-alone check's two bad cases.
