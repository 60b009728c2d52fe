"""Lab bring-up of the esino-rdma prototype board over the host port."""
