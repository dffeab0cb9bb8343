==========================================
Release 1.3 netlist of the top, ECO start
==========================================

``fpr.v`` is the netlist of the top that release 1.3 was laid out from. It
is the output of the top's synthesis (``make top-synth``, ``tools/synth.tcl``)
at commit bdeab87, as run R025 wrote it, with its first line replaced by a
two-line header. The file is generated and is not edited by hand.

The top's layout stages build release 1.3's layout from it into
``build/fpr_start`` (``make start-gds``), and ``make eco-start`` checks that
the routed DEFs of the top and of the tile equal those of run R025, whose
SHA-256 are in ``final.def.sha256`` and ``fpr_tile.final.def.sha256``. The
metal-only ECO of release 1.4 starts from that layout (doc/plan.rst
section 16).
