Both depth-12 builds signed off
===============================

Run route-14 (frozen build) and run eco-4 (ECO build) are whole sign-off runs on the build of
route-13's clean clone, after that clone was brought to commit 1c9b383 with ``git pull``. The
commits between 90a72ef and 1c9b383 change no input of synthesis, layout or the views: they fix
the two fault entries of the view checks (98435be, bfa3a94), record route-13's and eco-3's
figures, and change documents. Synthesis, both layouts and both builds' views were therefore
those of route-13 and eco-3, and the two runs went side by side at 4 threads each::

    cd release && git pull <repository> main
    HOME=<empty folder> signoff run signoff/razgrad_uoc.toml -j 4
    HOME=<empty folder> signoff run signoff/razgrad_uoc_eco.toml -j 4

::

    SIGNOFF PASS razgrad_uoc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS razgrad_uoc_eco: 32 passed; not applicable: antenna, levels
    PASS  faults       8 of 8 items passed   (both levels)
    PASS  record       16 of 16 items passed (both levels, against route-13 and eco-3)
    PASS  lock, rebuilt 4 of 4, goals 2 of 2 (both levels)

Every figure equals route-13's and eco-3's: setup +137.7 ps and +137.2 ps at SS, hold +7.8 ps and
+12.9 ps at FF, drop 0.57% and 0.58%, 64.5 mW and 65.4 mW, 84,438 and 86,305 placed cells. The
project's own checks (floorplan, four-state run, scan shift, SLVT share, SRAM clock lead, the
ECO's changed-instance report and the view read-back) passed on these layouts in route-13 and
eco-3 and were not run again. The runs took 96 minutes each, side by side.

Both builds are signed off at ``QUEUE_DEPTH`` 12. What remains is the release run with the
release bars from a clean clone of one commit.
