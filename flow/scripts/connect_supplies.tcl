# Buffers added by repair join the supply nets here, by the rules that the power grid stored
global_connect
