`verilator_config
// Counts that tests preload, since traffic would take hours to bring them to their limits
public_flat_rw -module "engine_ecn" -var "marked_acks"
public_flat_rw -module "engine_ecn" -var "cnps_sent"
public_flat_rw -module "prim_ram_sdp" -var "memory"

// Frame boundaries and operation steps that tests time their stimulus against
public_flat_rd -module "engine_ecn" -var "response_accepted"
public_flat_rd -module "engine_ecn" -var "mark_valid"
public_flat_rd -module "engine_ecn" -var "count_clear"
public_flat_rd -module "resp_engine" -var "reg_valid"
public_flat_rd -module "resp_engine" -var "step"
public_flat_rd -module "resp_engine" -var "kind"

// Register bus accesses that the lab tests follow across a reset
public_flat_rd -module "rdma_core" -var "bus_valid"
public_flat_rd -module "rdma_core" -var "bus_write"
public_flat_rd -module "rdma_core" -var "bus_address"
public_flat_rd -module "rdma_core" -var "bus_write_data"

// PHY register files that the lab tests preset and read back without MDIO frames
public_flat_rw -module "tb_rgmii_phy" -var "mdio_regs"

// USB FIFO strobes that a host port test reports when the port stops
public_flat_rd -module "tb_usb_fifo" -var "rxf_n"
public_flat_rd -module "tb_usb_fifo" -var "txe_n"
public_flat_rd -module "tb_usb_fifo" -var "rd_n"
public_flat_rd -module "tb_usb_fifo" -var "wr_n"
