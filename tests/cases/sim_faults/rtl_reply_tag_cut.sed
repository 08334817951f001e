# file rtl/top/top_spi_slave.sv
s/assign reply_current = (reply_tag == toggle_q) | overlong_q;/assign reply_current = 1'b1;/
