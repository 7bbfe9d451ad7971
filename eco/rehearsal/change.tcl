# ID version 3 and one MARKER_ERROR report per transmission, as rtl.patch

# ID version 3: bit 8 takes its tie-high cell
move {cell u_regfile.u_id_straps.g_bit[8].u_low L_LO} {cell u_regfile.u_id_straps.g_bit[8].u_high L_HI}

# MARKER_ERROR
# marker_reported takes (marker_reported | marker_error) & !transmission_done,
# as NOR(NOR(marker_reported, marker_error), transmission_done). The set
# term marker_error & !marker_reported, as NOR(!marker_error, marker_reported),
# goes inverted to the gate of irq_status[1]'s next state that now reads
# !marker_error. The inverter that drives that gate also feeds the
# MARKER_ERRORS count, so its input must stay on marker_error.
# transmission_done is the output register out_last, taken where
# irq_status[0]'s next state reads it beside the register file.
set marker_error {on {register marker_error Q}}
set marker_gate [list fanin {register irq_status[1] D} $marker_error inverted]
set marker_error_n [list on $marker_gate]
set transmission_done {on {fanin {register irq_status[0] D} {on {register out_last Q}}}}

spare u_regfile.marker_set nor2
spare u_regfile.marker_set_n inv
spare u_regfile.marker_seen_n nor2
spare u_regfile.marker_reported_next nor2
spare u_regfile.marker_reported sdfrbpq

connect {spare u_regfile.marker_set A} $marker_error_n
connect {spare u_regfile.marker_set B} {output u_regfile.marker_reported}
connect {spare u_regfile.marker_set_n A} {output u_regfile.marker_set}
connect $marker_gate {output u_regfile.marker_set_n}

connect {spare u_regfile.marker_seen_n A} {output u_regfile.marker_reported}
connect {spare u_regfile.marker_seen_n B} $marker_error
connect {spare u_regfile.marker_reported_next A} {output u_regfile.marker_seen_n}
connect {spare u_regfile.marker_reported_next B} $transmission_done
connect {spare u_regfile.marker_reported D} {output u_regfile.marker_reported_next}
