Release 1.2 ECO
===============

Release 1.2 changed the set function of the edge hash in release 1.1's routed slice, in metal
alone, on 17 spare XOR2 gates. The patches, the ECO stages and the two sign-off configurations
in this folder built and signed off that release on top of the release 1.1 tree. They run at
commit 27c9b97, where the Makefile includes ``eco/eco.mk`` and ``make eco`` and ``make
signoff-eco`` start from them.

The tree now holds release 1.2's RTL, model and testbench, so these files are outside the
build and CI. The specification's sections Release 1.2 and Set fold describe the change.

``slice_eco.png`` shows release 1.2's routed slice around the hash banks with the 17 changed
``edge_set`` flops and the spare gates that fed them, and ``sxu_slice.eco.csv`` is that slice's
spare map with the spares in use. Both were generated at 27c9b97 (``make eco-picture`` and
``make eco-spare-map``) and are kept with the ECO that they show.
