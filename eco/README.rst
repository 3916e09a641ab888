Metal-only changes
==================

A metal-only change is a scripted stage on a base release's routed levels
(``mk/metal_eco.mk``). Each level of both products gets a changed level of
its own name with ``_eco`` (``build/rudp_channel_eco`` and so on), made from
the base level's ``final.odb``. A top's changed level holds the changed
level of its partition. The change is made of these files, which live here
and in ``signoff/``, ``designs/`` and ``flow/settings/`` while it is current:

``eco/*.patch``
    The RTL, model and testbench change, applied to a copy of the sources
    in ``build/eco/src`` (``make eco-src``), never to the frozen sources.

``eco/MODULE.tcl``
    The edit of every level whose module is ``MODULE``, on that level's
    ``final.odb``: which spare cells and revision cells are connected, and
    how. Both products take the same edit, so it finds its cells and nets
    by query.

``signoff/LEVEL_eco.toml``, ``designs/LEVEL_eco.json``, ``flow/settings/LEVEL_eco.tcl``
    Each changed level's sign-off configuration, with a ``[frozen]`` table
    on the base's final DEF and goals of no cell added, removed, moved or
    resized and a bound on rerouted nets, its design file on the patched
    sources, and its flow settings on top of the base level's.

The current change is release 1.6 on release 1.5: a channel applies no
acknowledgment until ``SESSION`` is written after a core reset, and
``REVISION`` reads 2 (``eco/rudp_1_6.patch``, ``eco/rudp_channel.tcl``,
``eco/rudp_sender.tcl``). ``make signoff`` builds the base levels, then the
changed ones, and signs off the changed levels, which are the hand-off.

Release 1.2.1 was the first change, on release 1.2. Its patch is in the RTL
since release 1.3, and its files stand at commit 23b3679, from which
release 1.2.1 is rebuilt (README, table of releases). The next change
raises ``REVISION`` to the next number that no release of either base has
used.
