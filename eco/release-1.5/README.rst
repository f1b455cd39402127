Release 1.5 metal-only ECO
==========================

The scripts, patches and sign-off configurations of release 1.5's
metal-only ECO on the routed release 1.4 database (specification,
Metal-only ECO; runs/eco-1.5.rst), as they stood at the release 1.5
commit 81e7bee. Each keeps its path relative to the project's root there:
eco.mk and mask_list.mk were included by the Makefile, eco/ held the
patches of the RTL, model and bench, and signoff/ the configurations of
``cma_eq-1.5`` and ``cma_eq_90-1.5``.

They run at that commit only, where ``make signoff`` builds and signs off
releases 1.4 and 1.5 and ``make metal`` builds the 1.5 ECO database::

    git checkout 81e7bee && make signoff && make handoff && make handoff HANDOFF_RELEASE=1.4

The layouts from release 1.6 on need none of them: the three patches are
part of the RTL, model and bench since release 1.6. Nothing in this tree
builds, runs or tests the copies here, and CI does not read them.
