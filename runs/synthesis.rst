First synthesis and the top's cell limit
========================================

Both levels were synthesized at full size with the slow-corner LVT and RVT
libraries, registers kept by name and polarity, and the slices as black boxes
at the top. SLVT was tried and left out. It took 4.7% of the slice's
instances with no gain, and gave the top 17 ps on the estimate for 3.6%.

The first netlist of the top had 114,889 cells, of which 39,290 were
registers, against 105,000 logic cells (1.5 times the planned 70,000). The
kit's flops have only an inverted output, so each register costs a flop and
an inverter, and a plain enable costs a multiplexer on top. Two kinds of
register dominated: the 576-bit descriptor, which each ingress channel held
six times (two port entries, two hash stages, two window slots), and the
pool's 64:1 tag multiplexer per bank for the force scanner.

==========================================  =========  =========
Change                                      Cells      Registers
==========================================  =========  =========
first netlist                               128,000    not kept
skid buffers behind clock gates             114,889    39,290
hash on the way into the window slot        97,415     31,866
force scan reads the bank memory            87,259     31,282
==========================================  =========  =========

The first row is the figure that the RTL's author measured before the skid
buffers were gated. The key is now picked and hashed on the way from the
port register into the window slot, which fits 711 ps (the CRC is an XOR tree
of depth five), and the window serves as the second entry that the port's
registered ready needs. The force scanner finds its trigger from one small
word a cycle and reads each candidate's session and Ns from the slot word in
the bank memory in cycles when the result stream leaves the port free.

Cells per level with each setting of the sizing parameter, from ``make
synth-slice synth-engine`` at the commit that slimmed the top:

=====  ==================  ==================  ========
LANES  Slice (registers)   Top (registers)     Engine
=====  ==================  ==================  ========
2      43,258 (16,344)     87,259 (31,282)     260,291
1      24,502 (9,067)      87,240 (31,230)     185,248
=====  ==================  ==================  ========

LANES stays at 2, which is nearest the planned 65,000 per slice and 295,000
in all, and is the setting that reaches the planned lane count. Scan and
repair buffers add to these counts in layout.
