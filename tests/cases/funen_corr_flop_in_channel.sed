s/^\( *- u_stream_mux\.wf_valid[^ ]* [^ ]* + PLACED ( \)[0-9]* [0-9]*/\11520000 1000000/
