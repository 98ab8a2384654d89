Metal-only changes
==================

``settings_changed/`` is the change that made release 1.2: the
settings-changed flag on release 1.1's routed layout, with its patches, the
spares and connections it used, its scripts and settings, and its sign-off
configuration. ``eco.mk`` holds its make targets and ``design_file.py``
writes the change's design file. They run at commit 66b9caf, where the
Makefile includes ``eco/eco.mk`` and the sign-off configuration stands at
``signoff/sulafat_trk_settings_changed.toml``; ``make finish eco-all`` there
rebuilds release 1.2. From release 1.3 the flag is part of the RTL, so the
current layout needs no change, and these files are kept outside the build
and CI. The router's own steps of the change are in ``tools/eco.mk``.
