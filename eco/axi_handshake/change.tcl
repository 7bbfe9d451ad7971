# ID version 3: bit 8 takes its tie-high cell
move {cell u_regfile.u_id_straps.g_bit[8].u_low L_LO} {cell u_regfile.u_id_straps.g_bit[8].u_high L_HI}

# Withdrawn write
# A write readied by awready is withdrawn when awvalid or wvalid is low at
# the handshake edge, with arready low. Then request, bvalid and bresp[1]
# must keep their values, where the frozen logic raises request for a full
# strobe and bvalid and bresp[1] for a partial one. Each register's new
# next state is its frozen next state ANDed with NOT(withdrawn AND NOT Q),
# which is exact for every state of the registers.
set arready {on {register s_axi_arready Q}}
set awready {on {register s_axi_awready Q}}

# The valids are read behind the cells that the ports drive in the frozen
# netlist (awvalid's and wvalid's input buffers, arvalid's hold delay), so
# that each port still meets one cell, and request and arready through the
# frozen netlist's inverters of them, since request's flop already drives
# eight pins.
set awvalid {on {cell input25549 X}}
set wvalid {on {cell input25583 X}}
set arvalid {on {cell hold26988 X}}
set arready_n {on {cell _51727_ Y}}
set request_n {on {cell _46989_ Y}}

spare u_axi_slave.write_valid_n nand2
spare u_axi_slave.write_ready_n nand2
spare u_axi_slave.write_withdrawn nor2
spare u_axi_slave.write_withdrawn_n inv

connect {spare u_axi_slave.write_valid_n A} $awvalid
connect {spare u_axi_slave.write_valid_n B} $wvalid
connect {spare u_axi_slave.write_ready_n A} $awready
connect {spare u_axi_slave.write_ready_n B} {output u_axi_slave.write_valid_n}
connect {spare u_axi_slave.write_withdrawn A} $arready
connect {spare u_axi_slave.write_withdrawn B} {output u_axi_slave.write_ready_n}
connect {spare u_axi_slave.write_withdrawn_n A} {output u_axi_slave.write_withdrawn}

# Withdrawn read
# A read readied by arready is withdrawn when arvalid is low at the
# handshake edge, and request must then stay low where the frozen logic
# raises it. With both terms, request's next state is its frozen one ANDed
# with NOT((arready AND NOT arvalid) OR (withdrawn write AND NOT request)).
# NOT arready and NOT request are the frozen netlist's inverters of the two
# flops' outputs.
spare u_axi_slave.read_withdrawn nor2
spare u_axi_slave.request_kept a21oi
spare u_axi_slave.request_next_n nand2
spare u_axi_slave.request_next inv

connect {spare u_axi_slave.read_withdrawn A} $arready_n
connect {spare u_axi_slave.read_withdrawn B} $arvalid
connect {spare u_axi_slave.request_kept A1} {output u_axi_slave.write_withdrawn}
connect {spare u_axi_slave.request_kept A2} $request_n
connect {spare u_axi_slave.request_kept B1} {output u_axi_slave.read_withdrawn}
connect {spare u_axi_slave.request_next_n A} {on {register request D}}
connect {spare u_axi_slave.request_next_n B} {output u_axi_slave.request_kept}
connect {spare u_axi_slave.request_next A} {output u_axi_slave.request_next_n}
connect {register request D} {output u_axi_slave.request_next}

# bvalid and bresp[1]: next state NOR(NOT frozen next state, withdrawn AND NOT Q)
spare u_axi_slave.bvalid_withdrawn nor2
spare u_axi_slave.bvalid_frozen_n inv
spare u_axi_slave.bvalid_next nor2

connect {spare u_axi_slave.bvalid_withdrawn A} {output u_axi_slave.write_withdrawn_n}
connect {spare u_axi_slave.bvalid_withdrawn B} {on {register s_axi_bvalid Q}}
connect {spare u_axi_slave.bvalid_frozen_n A} {on {register s_axi_bvalid D}}
connect {spare u_axi_slave.bvalid_next A} {output u_axi_slave.bvalid_frozen_n}
connect {spare u_axi_slave.bvalid_next B} {output u_axi_slave.bvalid_withdrawn}
connect {register s_axi_bvalid D} {output u_axi_slave.bvalid_next}

spare u_axi_slave.bresp_withdrawn nor2
spare u_axi_slave.bresp_frozen_n inv
spare u_axi_slave.bresp_next nor2

connect {spare u_axi_slave.bresp_withdrawn A} {output u_axi_slave.write_withdrawn_n}
connect {spare u_axi_slave.bresp_withdrawn B} {on {register s_axi_bresp[1] Q}}
connect {spare u_axi_slave.bresp_frozen_n A} {on {register s_axi_bresp[1] D}}
connect {spare u_axi_slave.bresp_next A} {output u_axi_slave.bresp_frozen_n}
connect {spare u_axi_slave.bresp_next B} {output u_axi_slave.bresp_withdrawn}
connect {register s_axi_bresp[1] D} {output u_axi_slave.bresp_next}
