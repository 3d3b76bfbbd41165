Record run of release 1.1
=========================

Run ``signoff-8`` is ``make signoff SIGNOFF_ARGS=--record`` in the
working checkout at commit b1b284d, on the release 1.1 layout: the 1.0
database rebuilt from commit 439fabc with the clip count laid in as a
functional ECO (``runs/eco-1.1.rst``). The sign-off command wrote its
figures to ``runs/signoff.csv``, which the release run compares with. A
record run cannot be a release run, so the release bars were applied in
``signoff-9``. It took 18.4 minutes at 8 threads.

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 140 changes
            note: clock_tree: frozen.except allows 106 changes
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 708 of 19822 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS curassow_pdm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan: every chain shifts its pattern through
    latency: every sample and matrix latency is one value, the same on the model, RTL and netlist, within its limit
    GATES CHECK PASS on rtl, synth and layout
    5 passed, 0 failed
    check_views: passed

The first sign-off of the ECO, on the working tree that became 3ba2f53,
failed parasitics on 135 nets and stopped in power: the new registers
were named without the escaped
brackets that the database holds for every other flattened name, so the
netlist and SPEF readers did not find them. The second named the new
cells like the rest; its own checks then showed that the shift-mode
repair had padded old scan paths of the ``cfg_clk`` chain (its inverters
rose from 2 to 10), so the start's nets are now held as well as its cells.

The mutant draw put one mutant into the new logic
(``u_clip_count.clear`` stuck at 1); ``+case=clips`` caught it. The
survivors are the five of 1.0, the all-modules ones numbered 18, 20 and
26 in this draw.

What was not run: scan capture, dynamic drop, current density, and DRC
outside the 59 drawn windows.
