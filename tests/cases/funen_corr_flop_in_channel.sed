s/^\( *- u_stream_mux\.wf_valid[^ ]* [^ ]* + PLACED ( \)[0-9]* [0-9]*/\11530000 1000000/
