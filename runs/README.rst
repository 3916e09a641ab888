Runs
====

One row per run that reached a stage worth recording. Slack is at the
slow corner in ``func`` with 5% OCV and 0.25 ns setup uncertainty;
placement figures use ideal clocks and wires estimated from placement.
Area is the standard-cell area after that stage, with the die in
parentheses. A dash marks a figure the stage doesn't give.

========================= ============ ========= ======== ======= ========= ======== ===== =====================
Run                       Level        Stage     WNS ns   TNS ns  Hold ns   Overflow DRC   Area um2 (die)
========================= ============ ========= ======== ======= ========= ======== ===== =====================
place-1 (cd5f7e3)         rudp_channel placement +0.40    0       —         —        —     —
place-1 (cd5f7e3)         rudp_sender  placement +0.80    0       —         —        —     —
place-2 (3b4de3f)         rudp_channel placement +0.49    0       —         —        —     214,132 (1,097,222)
place-2 (3b4de3f)         rudp_sender  placement +0.86    0       —         —        —     — (6,672,932)
flat-1 (be4383f)          flat         placement +0.25    0       −0.653    —        —     —
========================= ============ ========= ======== ======= ========= ======== ===== =====================

Records
-------

* ``first_synthesis.rst``: cell counts of both levels and the choice of
  ``WINDOW_SLOTS``.
* ``first_placement.rst``: placed timing of both levels and the outlines.
* ``flat_estimate.rst``: the first flat timing across both levels.
