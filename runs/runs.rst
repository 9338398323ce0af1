.. ============================================================================
.. runs.rst  Flow runs of both levels
.. ============================================================================

Runs
====

Each run below that decided something has a record of its own in this
folder. Slack is at SS, 0.63 V, 100 C, with the 5% derates and 28 ps of
setup uncertainty. Until the clock tree is built, clocks are ideal and the
hold column is only indicative.

=====  ==========  =======  =============  =========  ======  =======  ======  ========  =====  =========  =========
Run    Date        Commit   Level          Stage      WNS ps  TNS ps   Hold    Overflow  DRC    Cell area  Instances
=====  ==========  =======  =============  =========  ======  =======  ======  ========  =====  =========  =========
001    2026-12-24  88061cc  xpm_partition  placement  +1.3    0.0      -9.9    not run   not    6,683.2    56,666
002    2026-12-24  6ed0ea3  xpm_partition  placement  +0.3    0.0      -11.9   not run   not    5,819.7    49,548
004    2026-12-24  36bc3cb  xpm_tracker    placement  -12.7   -181.0   +54.6   not run   not    3,789.3    35,578
005    2026-12-24  36bc3cb  xpm_partition  global     -19.0   -198.1   +30.2   0         not    5,982.4    50,831
006    2026-12-24  b63e061  xpm_partition  global     -9.3    -40.4    +36.9   0         not    5,921.0    50,412
007    2026-12-24  966c21f  xpm_partition  routed     +2.9    0.0      +32.1   0         0      5,921.0    50,412
008    2026-12-24  6bbd338  xpm_tracker    global     -13.2   -85.9    +30.3   0         not    3,879.8    36,289
020    2026-12-24  966c21f  xpm_partition  routed     +2.9    0.0      +32.1   0         0      5,921.0    50,412
021    2026-12-24  966c21f  xpm_partition  sign-off   +2.9    0.0      +7.9    0         0      5,885.2    49,182
022    2026-12-24  c327193  xpm_tracker    routed     not     not      not     0         0      3,879.8    36,289
023    2026-12-24  a64a750  xpm_partition  routed     +10.9   0.0      +5.6    0         0      5,943.3    50,774
024    2026-12-25  1388b48  xpm_partition  sign-off   +10.9   0.0      +5.5    0         0      5,907.5    49,544
025    2026-12-25  4c528bb  xpm_tracker    sign-off   +5.1    0.0      +7.3    0         0      3,867.6    36,111
026    2026-12-25  4d6f9e4  xpm_tracker    sign-off   +1.0    0.0      +5.8    0         0      3,870.1    36,121
028    2026-12-25  89bd461  xpm_partition  sign-off   +11.2   0.0      +6.4    0         0      7,182.3    60,840
029    2026-12-25  270ba64  xpm_tracker    sign-off   -74.7   -1357.0  +3.9    0         0      7,055.5    61,000
030    2026-12-25  04e86e0  xpm_tracker    sign-off   -59.1   -528.5   +1.6    0         0      6,861.0    54,974
031    2026-12-25  a535ab4  xpm_tracker    sign-off   -65.1   -1398.0  +4.5    0         0      6,849.2    54,919
034    2026-12-26  96b2be2  xpm_tracker    global     -53.0   -1754.8  +10.0   0         not    7,202.2    63,902
035    2026-12-26  43547f8  xpm_tracker    global     -22.0   -150.2   +10.0   0         not    7,539.1    66,631
036    2026-12-26  7a5066f  xpm_tracker    placement  +8.2    0.0      +41.0   not run   not    6,807.7    60,800
036    2026-12-26  7a5066f  xpm_tracker    global     +3.9    0.0      +10.0   0         not    6,954.3    61,682
036    2026-12-26  42a9d2b  xpm_tracker    routed     +7.9    0.0      +4.3    0         0      not        not
037    2026-12-26  47ed0af  xpm_partition  sign-off   +11.2   0.0      +6.4    0         0      7,182.3    60,840
037    2026-12-26  d8af868  xpm_tracker    sign-off   +0.4    0.0      +4.1    0         0      6,720.6    53,561
039    2026-12-26  2000dfd  xpm_partition  sign-off   +14.9   0.0      +0.8    0         0      7,204.7    61,418
039    2026-12-27  9f1e829  xpm_tracker    sign-off   +10.3   0.0      +1.1    0         0      6,849.2    54,995
040    2026-12-27  e2d482e  xpm_partition  sign-off   +14.9   0.0      +0.8    0         0      7,204.7    61,418
040    2026-12-27  e2d482e  xpm_tracker    sign-off   +1.2    0.0      +4.2    0         0      6,857.9    55,064
042    2026-12-27  24dbf2e  xpm_tracker    sign-off   +10.9   0.0      +2.5    0         0      6,869.5    55,225
043    2026-12-27  19c8335  xpm_partition  sign-off   +14.9   0.0      +0.8    0         0      7,204.7    61,418
043    2026-12-27  19c8335  xpm_tracker    sign-off   +5.3    0.0      +6.7    0         0      6,869.8    55,229
045    2026-12-27  5010106  xpm_partition  sign-off   +14.9   0.0      +0.8    0         0      7,204.7    61,418
045    2026-12-27  5010106  xpm_tracker    sign-off   +5.3    0.0      +6.7    0         0      6,869.8    55,229
048    2026-12-28  5e1e418  xpm_partition  sign-off   +14.9   0.0      +0.8    0         0      7,204.7    61,418
048    2026-12-28  2548622  xpm_tracker    sign-off   +11.6   0.0      +7.2    0         0      6,854.9    55,083
049    2026-12-28  a9f56bf  xpm_partition  sign-off   +14.9   0.0      +0.8    0         0      7,204.7    61,418
049    2026-12-28  a9f56bf  xpm_tracker    sign-off   +11.6   0.0      +7.2    0         0      6,854.9    55,083
051    2026-12-28  51b51e1  xpm_partition  sign-off   +14.9   0.0      +0.8    0         0      7,204.7    61,418
051    2026-12-28  51b51e1  xpm_tracker    sign-off   +11.5   0.0      +7.1    0         0      6,850.2    55,004
053    2026-12-29  ccfe50e  xpm_partition  sign-off   +14.9   0.0      +0.8    0         0      7,204.7    61,418
053    2026-12-29  ccfe50e  xpm_tracker    sign-off   +11.5   0.0      +7.1    0         0      6,850.2    55,004
=====  ==========  =======  =============  =========  ======  =======  ======  ========  =====  =========  =========

Runs 019 to 021 read databases of the runs above: 019 the flow and
floorplan checks, 020 the manufacturability report of the routed partition,
021 the whole sign-off of the partition, whose hold column is at FF, and
022 the top's detailed route, whose timing was not read. From run 023 on,
the hold column is at FF, and the top's figures are those of its final
database after the ECO stage. Runs 034 and 035 give the top's global route
with ``scan_enable`` at 0, their cell area and instances as the stage
reports them (partition instances counted). Run 036's routed row gives
the ECO stage's timing of the routed and extracted top before its own
route (``scan_enable`` at 0, hold at FF); its area and instances were not
read from a final database. Run 037 rebuilt both levels from a clean
clone (runs/037-clean-signoff.rst); its top repeated run 036's databases
byte for byte through the detailed route, and its row gives the sign-off
of its final database, whose ECO route (commit d8af868) laid the whole top
again; the stages before it ran at commits 47ed0af and 42a9d2b. Run 038 is
release 1.0 (runs/038-release-1.0.rst): the record and release sign-off
runs on run 037's databases. Run 039 rebuilt both levels from a fresh
clone on the flow of commits 2000dfd (partition) and 9f1e829 (top), with
the stages after each correction redone by their stamps
(runs/039-slew-limits.rst); its rows give each level's sign-off. Run 040
is one uninterrupted ``make signoff`` from a fresh clone of commit e2d482e
with an empty ``build/`` (runs/040-clean-signoff.rst); its rows give each
level's sign-off. Run 041 is release 1.1 (runs/041-release-1.1.rst):
the hand-off views and the release sign-off runs on run 040's databases. Run 042 (runs/042-fast-view.rst) is
``make signoff`` on a clone of commit 24dbf2e started from a copy of run
040's build folder: the partition's stages and the top's floorplan, grid
and placement were kept by their stamps, and the top was rebuilt from its
clock tree on the partition's new fast view; the partition's sign-off
in it gave run 040's figures (the same databases, SIGNOFF PASS), so its
row is not repeated. Run 043 (runs/043-clean-signoff.rst) is
``make signoff`` from a fresh clone with an empty ``build/``, stopped
once as the top's clock tree began and continued in the same build folder
at commit 19c8335, whose one change (the top's port hold margin) no stage
before the top's clock tree reads; its rows give each level's sign-off
in the second part (the partition's databases were made in the first, at
commit 7f06704, and its sign-off there gave the same figures). Run 044 is
release 1.2 (runs/044-release-1.2.rst): the release sign-off runs on run
043's databases. Run 045
(runs/045-clean-signoff.rst) is one uninterrupted ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 5010106 with an
empty ``build/``; its rows give each level's sign-off, and its databases
are byte for byte run 043's. Run 046
(runs/046-gate-bench.rst) is sign-off's function checks of the top alone
(``--only lock,design,bench,coverage,mutants``) with the new bench of the
root clock gates; it made no layout, so it has no row. Run 047 is release 1.3
(runs/047-release-1.3.rst): the hand-off views and the release sign-off
runs on run 045's databases. Run 048 (runs/048-band-mend.rst) is the
layout of both levels on the band's mended RTL, in a new checkout with an
empty ``build/``. Run 049 (runs/049-eco-slew.rst) is ``make signoff`` in
run 048's build folder after the ECO stage changed, so the top was
rebuilt from its ECO and every earlier stage kept by its stamp. Run 050
is release 1.4 (runs/050-release-1.4.rst): the hand-off views and the
release sign-off runs on run 049's databases. Run 051
(runs/051-framing-drop.rst) is ``make signoff`` at commit 51b51e1, the
band's framing copy at the partitions' length, in a copy of run 049's
build folder: the partition's stages were kept by their stamps and its
sign-off ran again with the same figures; the top was rebuilt from
synthesis. Run 052 is release 1.5 (runs/052-release-1.5.rst): the
hand-off views and the release sign-off runs on run 051's databases. Run
053 (runs/053-clean-signoff.rst) is one uninterrupted ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit ccfe50e with an
empty ``build/``; its rows give each level's sign-off, and its databases
are byte for byte run 051's.
