==========================================
Release 1.1 netlist of the top, ECO start
==========================================

``fpr.v`` is the netlist of the top that release 1.1 was laid out from. It
is the output of the top's synthesis (``make top-synth``, ``tools/synth.tcl``)
at commit ebd2af8, as run R018 wrote it, with its first line replaced by a
two-line header. The file is generated and is not edited by hand.

The top's layout stages build release 1.1's layout from it into
``build/fpr_start`` (``make start-gds``), and ``make eco-start`` checks that
the routed DEF equals that of run R018, whose SHA-256 is in
``final.def.sha256``. The functional ECO of release 1.2 starts from that
layout (doc/plan.rst section 14).
