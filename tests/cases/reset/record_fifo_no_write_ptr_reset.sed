/^ *write_ptr *<= *8'd0;$/d
