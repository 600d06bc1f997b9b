First synthesis of the full RTL
===============================

The first synthesis of the complete RTL at the slow corner gave the cell
counts below. Registers are kept as written, every flip-flop keeps the
polarity of its source, and the 160 instantiated clock gates (the packet
FIFO rows and the staging words) are all in the netlist. The enable flops
are barred, so each enable is a multiplexer in front of a plain flop.

=============================  ==========  ===========
Kind                           Cells       Area (um2)
=============================  ==========  ===========
Flip-flops                     9,632       203,822
Other standard cells           21,689      159,475
All standard cells             31,321      363,297
SRAM macros                    9           2,560,846
=============================  ==========  ===========

The netlist was proved equal to the RTL with scan_en held low, the three
resets held for four cycles at the start, and the three clocks free. The
first proof gave no answer until the resets were named. The reference
also holds an unknown value where the bank controller reads
``port0_read_data`` with an index that can pass its last entry
(bank_controller.sv, near line 197), so the proof lets such a value take
any value. The RTL should read within the vector's range.

The synthesis estimate of the layout missed the core clock by about
0.2 ns, on the tracker's multiply paths. The estimate of the outline uses
the standard-cell area above, 0.363 mm2, against the 0.40 mm2 that the
plan assumed.
