.. =============================================================================
.. checks.rst  Run record: the flow's own checks on bad inputs
.. =============================================================================

=================================
The flow's own checks, bad inputs
=================================

.. sectnum::

The flow through placement stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal memory and an unconnected supply, and the
floorplan check and the equivalence check fail on a bad layout. Each was
given one bad input, on the RTL of the 23:10 snapshot (the MAC loop script on
sign-off's netlist of run 9), as listed in the following table with the
message that stopped it and the exit code.

===========================  ==============================================  ==============================  ====
Check                        Bad input                                       Stopped by                      Exit
===========================  ==============================================  ==============================  ====
Unconstrained endpoint       output delays of st_last unset (variant neg2)   FLW-0961 at detailed placement  2
Constraint matching nothing  a false path to u_nonexistent/D (variant neg1)  flow-logs after the floorplan   2
Illegal memory               keep-out of 40 um (variant neg3)                MPL-0034 at macro placement     2
Illegal memory               R-high moved into the keep-out, then checked    FLW-0925                        1
Unconnected supply           grid without the memory taps                    PSM-0069                        1
Floorplan check              A-low turned R0, desc_data[5] moved east        3 of 19 checks FAIL             1
Equivalence                  one XOR2 of the placed netlist made an XNOR2    NOT-EQUIVALENT                  1
MAC loop slack               u_mac.acc_q renamed in a copy of the netlist    no register u_mac.acc_q         1
MAC loop slack               slow-corner SPEF missing                        MAC_SPEF can't be read          1
===========================  ==============================================  ==============================  ====

The messages, from the logs::

    [ERROR FLW-0961] The constraints leave ports or endpoints untimed.
    build/flow/logs/asap7/dsu/neg1/1_synth.log:[WARNING STA-0363] pin 'u_nonexistent/D' not found.
    flow-logs: a constraint matches nothing
    [ERROR MPL-0034] Cannot place u_rbuf.u_sram_low.u_sram at (133.12, -20.26) (141.48, 13.34), outside of the core
    [ERROR FLW-0925] u_rbuf.u_sram_high.u_sram reaches into the keep-out.
    [ERROR PSM-0069] Check connectivity failed on VDD.
    pin_sides          FAIL  1 of 608 misplaced {desc_data[5]}
    macro_orientation  FAIL  u_abuf.u_sram_low.u_sram R0
    macro_pin_room     FAIL  u_abuf.u_sram_low.u_sram 0.0 um
    Verdict: NOT-EQUIVALENT (exit 1)
    mac_loop_slack: FAIL, no register u_mac.acc_q in /tmp/macbad/final.v
    mac_loop_slack: FAIL, MAC_SPEF is not given or can't be read

A keep-out of 40 um made the placer refuse the result pair before the flow's
own memory check ran, so that check was also run alone on a memory moved
into the keep-out, as the fourth row shows.
