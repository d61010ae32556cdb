sram-1: SRAM hold delay on its own branch
=========================================

The worst setup path of signoff-4 (+0.060 ns at the slow corner) ran from
``u_ref.ref0_wr_data[0]`` into the reference decimator's partial sums through
two hold delay cells that sat ahead of a fork to an SRAM data pin. This run
rebuilt cts, grt, routing, the ECO and the GDS on the placement of signoff-4
with the SRAM branches added, at 4 threads, and judged them with ``signoff
run --only timing``. It used the clock tree and ECO scripts of ``c506d2f``,
before the clock-leaf change of cts-1. DRC, LVS, antennas, IR and power were
not run on it.

Cause
-----

Hold repair puts its delay cells at the first driver on a path whose loads
still miss hold. The SRAM inputs need 0.33 to 0.42 ns of hold at the fast
corner and the flops almost none, so wherever an SRAM pin shared a net or a
buffer chain with flops, the SRAM's delay went ahead of the fork. On the
worst path the SRAM pin hung below a placement buffer (Q, ``hold28703``,
``hold25980``, ``place12336``, fork), so a buffer beside the pin alone would
not have moved the delay.

Fix
---

``flow/sram_branches.tcl`` finds the SRAM input pins by query (masters
``RM_IHPSG13_1P_*``, input signal pins, no clock, no tie) and walks up from
each through buffers and delay cells to the first other driver. Where a net
on that walk also feeds logic other than SRAM inputs, the pin gets an
``sg13g2_buf_1`` beside it, and the highest element used only by SRAM pins is
moved onto the driver's net. cts, grt and the ECO source it right before
their hold repair.

Results
-------

==================================================  ==============  ==============
Figure                                              signoff-4       sram-1
==================================================  ==============  ==============
sign-off setup, func, slow (ns)                     +0.060          +0.097
sign-off hold, func, fast (ns)                      +0.049          +0.050
flow after ECO, setup slow / hold fast (ns)         0.150 / 0.041   0.220 / 0.047
delay cells shared by an SRAM pin and other loads   155             3
delay cells after ECO (um2)                         1,823 (29,769)  1,821 (29,736)
branch buffers (um2)                                0               227 (1,648)
==================================================  ==============  ==============

The three shared cells left after the ECO sit ahead of forks to scan-data
pins that missed hold themselves, so the delay is needed there too. None of
the ten worst setup or hold paths after the ECO passes a shared delay cell.
The worst setup path is now ``u_ref.decim_beat[0]_reg`` to
``u_ref.partials[84]_reg`` with no delay cell on it, limited by its own logic.
The ten worst hold paths (0.047 to 0.059 ns) are flop-to-flop paths in the
SAD row cache, the demosaic FIFO and the SAD pass select.
