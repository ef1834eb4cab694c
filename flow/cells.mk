# CELL CHOICE
# LVT is the base Vt and gives flops and clock buffers; repair may swap to SLVT.
FLOW_VT = LVT SLVT

# The platform's congestion bar, the adder cells (slow at this period), the
# flop without a scan twin, and flops or latches that the scan swap cannot map.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* HAxp5_ASAP7* \
                DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* \
                DHL*_ASAP7* DLL*_ASAP7* SDFL*_ASAP7*
