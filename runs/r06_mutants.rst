=======================================
r06: mutants and the surviving mutants
=======================================

``signoff run --only mutants`` drew 30 mutants over all modules and 20 more in
control logic at each level. The partition bench caught 49 of 50 and the top bench
45 of 50 after the reset_pix run gained a cut in the first histogram drain and a
cut in the last row. Both are within the bars (26 of 30 and 14 of 20).

The survivors are listed in the following table with the reason that no test
from the ports catches them. None was removed by changing the design.

=====  ====================================================  ===============================================================
Level  Mutant                                                Reason
=====  ====================================================  ===============================================================
quad   evt_in.sv:92, ``!rst_n`` stuck at 0                   Differs only for a reset of one cycle. The specification's
                                                             minimum is 320 ns, about 37 clk_core cycles.
top    hist_quad.sv:379, ``|bank_busy`` stuck at 0           idle rises up to 3 cycles early, but no command reaches
                                                             u_quad1 that close to its last commit. The partition bench's
                                                             idle run catches it.
top    pix_out.sv:144, ``fill_next[2]`` stuck at 0           Equivalent. ``fill_next <= 15`` depends only on bit 4.
top    frame_ctrl.sv:199, ``!cut_q`` inverted                A cut lasts a whole reset, so the mutant only delays the abort
                                                             by one cycle and repeats it.
top    pix_out.sv:202, ``head[16]`` stuck at 1               The drop to the next line start needs a partial line while the
                                                             reader is out of reset. Every cut resets the reader, which then
                                                             discards to the next frame start.
top    pix_out.sv:242, ``column_q[0]`` inverted              Shows only if a line stalls mid-way, which the clock rates
                                                             rule out. The RTL's underflow assertion held in every run.
=====  ====================================================  ===============================================================
