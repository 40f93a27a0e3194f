9e491f813985bf47b83b794fd34b8583441005fa2dcc4327d57cfde15558bf43  build/backend/5_4_recover.def
d71201ada73c479a0bffbfe4d9811d03f29cfcd3db20c351aec521401387fc3f  build/backend/olkhon_pre.gds
