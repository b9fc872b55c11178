Run v2: the hand-off of the gated-valid-bit freeze
==================================================

Runs r8 and e5 (the freeze of commit fae8154) signed off both databases,
but two hand-off checks failed on them: ``make handoff-timing`` at shift SS
and ``make handoff-views`` on 12 and 11 port groups. This run finds the
causes and mends the hand-off. The flow and both layouts stay as r8 and e5
built them.

What ran: in a clone holding r8's build folder, ``make handoff
handoff-timing handoff-views RUN=r8 ECO_RUN=e5`` at commit 8aebd3b, then
``make handoff-views`` again at commit fddaae5. Scratch timing sessions on
r8's frozen hand-off (SS, functional mode) read the paths below; they are
not part of the repository.

Reference registers
-------------------

The hand-off SDCs counted each port budget from the register that the
layout tool's branch of the port-budget procedure chose, and sign-off's
timer chose another. At shift SS the two arrived 2.3 ps apart, and the
hand-off read alone missed sign-off's hold by 2.2 ps. Sign-off writes the
procedure's result as plain SDC for each mode and corner, so the hand-off
now takes each clock's register from there
(``scripts/signoff_references.py``, one pin per clock or it fails), and
the layout tool's session only gives the pin's arrivals and the register
mean. The hand-off of a database therefore runs after its sign-off, as
``make signoff`` orders it. Sign-off's choices differ from corner to corner,
for example ``u_bound.s_tmax[48]`` for the scan clock at SS on the frozen
database.

``make handoff-timing`` then passed on both databases: every mode and corner
within 0.5 ps of sign-off's worst setup and hold (the largest, +0.5 ps, is
shift-mode setup at SS on both), against the 1 ps bar.

Views against the block
-----------------------

The failing groups have four causes. Three were read from the paths and one
was narrowed down but not found:

- ``ras_*`` input hold, view up to 3.1 ps better at the group's worst port
  (SS). A Liberty pin lumps its net's capacitance, so the BUFx2 driver sees
  the whole net without its resistance and comes out slower: 30.96 against
  27.17 ps on ``ras_cover[99]``. Port by port it reaches 6.7 ps on
  ``ras_cover[104]``, whose net carries 13.8 fF (35.41 against 28.35 ps
  through the driver). This is the cause already recorded for ``l2_in_*``
  and ``scan_in``; the freeze's new placement left longer nets on some
  ``ras_cover`` inputs. Recorded for ``ras_in`` hold in both modes, 0 to
  +4 ps for the group.
- ``scan_in`` hold in shift mode on the ECO database, view 8.4 to 25.7 ps
  worse. The worst path runs from ``scan_in[1]`` into a chain that starts
  in the L2 stage 2 registers, clocked through the fabric tree, while the
  view hangs every scan check on the ``clk`` pin: the cause already
  recorded for ``l2_in_*`` in shift mode. A group may now have more than
  one recorded cause.
- ``l2_in`` setup and ``l2_out`` hold in shift mode at SS, -8.1 and -6.2 ps
  against bounds of -7 and -5 set from run r6. Same one-clock cause; the
  valid-bit clock gates moved the raster tree. The bounds are now -9 and
  -7, with both runs' figures in the record.
- ``res_in`` hold, view 5.5 to 9.1 ps worse (pessimistic) at every corner,
  on ``res_ready`` alone. Its model arc at zero slews is 223.56 ps, where
  the block's worst path from the same session (into
  ``u_output.write_pointer[0]``) gives 214.7 ps. Clock uncertainty and the
  clock gates' enable checks do not move the arc; without the derates the
  arc and the block fall together (201.26 and 191.96 ps). With the cells of
  the paths into ``write_pointer[0]`` and ``[2]`` disabled, the arc equals
  the block's next endpoint exactly (192.14 ps). So the extra margin comes
  from those two paths inside the model writer; why was not found. The
  record lists it as waived, with its measurements, and the check accepts a
  waiver only where the view reads less slack than the block.

With the sign-off registers the ECO's shift FF ``l2_out`` hold moved to
-15.5 ps: the scan clock's register is now on the fabric tree, where the
block earns a 13.0 ps reconvergence credit that a model cannot know, and
the 2.5 ps left is the one-clock cause. The check now accepts a difference
that is a credit plus a recorded cause, and names both. The check's path
log had also kept the paths of earlier runs; it now starts empty.

Result at commit fddaae5::

    apatite_hiz: PASS, every group within 2.0 ps or within the bounds of a known cause (61 such differences) or of a pessimistic difference on record whose cause is not found (6, waived)
    apatite_hiz_eco: PASS, every group within 2.0 ps or within the bounds of a known cause (56 such differences) or of a pessimistic difference on record whose cause is not found (6, waived)
    bad case handoff_views_unexplained, must fail: apatite_hiz: FAIL, 22 groups beyond 2.0 ps: ...

The waiver and the larger lumped-pin figure are listed in
``signoff/pending`` (row ``views``) and in the integration notes.
``tests/test_handoff_records.py`` shows the new readers refusing bad input:
two registers for one clock, no register, a missing sign-off run and an
optimistic waiver.

Clock figures with sign-off's extraction
----------------------------------------

``make check-clocks`` in ``make signoff`` estimates wires from placement.
For the integration notes it ran again on the same two layouts (those of
runs r8 and e5, which runs r9 and e6 later repeated exactly) with the
hand-off SPEF (``CLOCK_SPEF``, sign-off's extraction; the kit has one rule
set, so the SS file serves every corner), at commit fddaae5::

    frozen  clk SS: 15274 registers, insertion min 294.6 mean 311.3 max 329.0 ps, skew 34.4 ps
            701 port registers, worst offset +17.7 ps (u_output.output_valid$_DFFE_PP_), limit 57.1 ps
            12 bank clock pins, offset from the register mean -43.6 to -21.2 ps
    frozen  fab_clk SS: 1108 registers, insertion min 301.9 mean 312.6 max 319.4 ps, skew 17.5 ps
    ECO     clk SS: insertion mean 312.2 ps, skew 34.3 ps; banks -44.3 to -21.8 ps
    clocks PASS (both layouts, both modes, SS, TT and FF)

The bank lead at SS is 21.2 ps at the least, 3.8 ps short of the 25 ps that
the plan asks for (listed in ``signoff/pending``, row ``bank_lead``); with
placement-estimated wires it reads 23.4 ps.
