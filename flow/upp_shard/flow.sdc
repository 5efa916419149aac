source flow/upp_shard/upp_shard.sdc
source flow/upp_shard/upp_shard_drivers.sdc
source flow/upp_shard/upp_shard_budgets.sdc
