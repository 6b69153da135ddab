/^ SDFH\w* \\u_record_fifo\/write_ptr_reg\[0\] /,/;$/s/\.D([^)]*)/.D()/
