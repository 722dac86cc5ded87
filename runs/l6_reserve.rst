L6 slack reserve
================

ECO 1 adds round-half-to-even to each lane in stage L6. The rounding logic
takes the 36-bit truncated value t of each part from its L5 register, adds one
where the guard bit is set and either the sticky bit or bit 0 of t is set, and
saturates the sum to 16 bits into the L6 result register. The base must leave
room for this logic at every L6 result register, as the MINV slot
specification requires in its section ECO provisions.

Method
------

The logic of both parts of one lane (tests/cases/eco1_l6_round.sv) was
synthesized alone between registers, with the slow-corner ASAP7 libraries of
the design (LVT, RVT and SLVT, flops in LVT) and a 5% late derate on cells and
nets. The build was made for speed, so that the delay is that of the logic
itself and not of a build relaxed to a loose clock. The timing is that of
synthesis, with ideal clocks and wires estimated from the fan-out.

::

    make -f tools/tools.mk l6

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (108 of them flops)
     - 311
   * - clock-to-output of the L5 register
     - 63.1 ps
   * - rounding and saturation logic
     - 131.1 ps
   * - setup of the result register
     - 16.0 ps
   * - register-to-register delay
     - 210.2 ps
   * - delay plus 5%
     - 220.7 ps
   * - L6 reserve
     - 350 ps

The delay plus 5% is below the floor of 350 ps, so the reserve is 350 ps of
setup slack at every L6 result register at the slow corner. Built from LVT
cells alone, the same logic takes 238.8 ps.

The worst path of the report::

    Endpoint result_re[13]$_DFF_P_/D, slack 1039.8
    Startpoint shifted_re_q[0]$_DFF_P_/CLK, rising edge of clk
      delay    time   fanout    load    slew  pins (cell) net
       63.1    63.1 ^      3     2.1    38.6  shifted_re_q[0]$_DFF_P_/CLK -> QN (DFFHQNx1_ASAP7_75t_L) _038_
       32.2    95.4 ^      4     4.0    26.1  _353_/A -> Y (OR2x2_ASAP7_75t_SL) _150_
       19.9   115.2 v      2     1.8    29.6  _377_/B -> Y (NOR3x1_ASAP7_75t_SL) _174_
       29.1   144.3 v      6     5.8    17.6  _381_/A -> Y (AND2x4_ASAP7_75t_SL) _178_
       15.3   159.6 ^      2     1.4    23.5  _468_/B -> Y (NAND2x1_ASAP7_75t_SL) _265_
       17.7   177.3 ^      1     0.7    13.6  _473_/A1 -> Y (AO21x1_ASAP7_75t_SL) _270_
       16.9   194.2 ^      1     0.7    13.4  _474_/A1 -> Y (AO21x1_ASAP7_75t_SL) _271_
              194.2   arrival at result_re[13]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
             1234.0   required
             1039.8   slack (met)
