s/^\( *- u_chan[02] corr_channel + FIXED ( \)[0-9]*/\10/
