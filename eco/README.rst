Metal-only changes
==================

A metal-only change of the top is a scripted stage on a base release's
routed top (``mk/eco.mk``). It reads three things that belong to the one
change and live here and in ``signoff/`` while that change is current:

``eco/*.patch``
    The RTL, model and testbench change, applied to a copy of the sources
    in ``build/eco/src`` (``make eco-src``), never to the frozen sources.

``eco/*.tcl``
    The edit on the base's ``final.odb``: which spare gates and revision
    cells are connected, and how.

``signoff/rudp_sender_eco.toml`` and ``designs/rudp_sender_eco.json``
    The change's own sign-off configuration, with a ``[frozen]`` table on
    the base's final DEF and goals of no cell added, removed, moved or
    resized and a bound on rerouted nets, and its design file on the
    patched sources.

Release 1.2.1 was the first such change, on release 1.2. Its patch is in
the RTL since release 1.3, so it no longer applies, and its files left the
head with it; they stand at commit 23b3679, from which release 1.2.1 is
rebuilt (README, table of releases). The folder holds no change now:
``make eco-src`` then stops with "no patch in eco/". The next change
raises ``REVISION`` to the next number that no release of either base
has used.
