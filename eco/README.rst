Release 1.2 ECO
===============

Release 1.2 changed the set function of the edge hash in release 1.1's routed slice, in metal
alone, on 17 spare XOR2 gates. The patches, the ECO stages and the two sign-off configurations
in this folder built and signed off that release on top of the release 1.1 tree. They run at
commit 27c9b97, where the Makefile includes ``eco/eco.mk`` and ``make eco`` and ``make
signoff-eco`` start from them.

The tree now holds release 1.2's RTL, model and testbench, so these files are outside the
build and CI. The specification's sections Release 1.2 and Set fold describe the change.
