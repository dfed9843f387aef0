# Partition settings with the top routing layer too high

export CORE_AREA = 5.52 5.44 987.62 454.24
export DIE_AREA = 0 0 993.14 459.68
export MAX_ROUTING_LAYER = met5
