# deliberate test bug: every QMIN access gets ERROR, as in release 1.0
s/!(register_space | decode_table_a | decode_table_b | decode_qmin)/!(register_space | decode_table_a | decode_table_b)/
