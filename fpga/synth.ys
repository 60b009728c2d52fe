# Synthesis of rdma_top for the LFE5U-85F
# The flow runs a copy in which build/top is replaced by its own build folder.

# The ECP5 cell models are read for their parameters and ports only. The build identity ROM gets
# its placeholder content, which the flow replaces after routing.
read_slang -f build/top/rtl.f --top rdma_top -G IDENTITY_FILE="build/top/identity_placeholder.hex" --blackboxed-module BB --blackboxed-module DELAYG --blackboxed-module EHXPLLL --blackboxed-module IDDRX1F --blackboxed-module ODDRX1F
hierarchy -check -top rdma_top

synth_ecp5 -top rdma_top -nowidelut -json build/top/rdma_top.json
tee -q -o build/top/synth_stat.json stat -json
tee -q -o build/top/synth_stat.txt stat
