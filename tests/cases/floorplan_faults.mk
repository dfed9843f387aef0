# Partition settings with the top routing layer too high

export CORE_AREA = 5.52 5.44 1085.14 495.04
export DIE_AREA = 0 0 1090.66 500.48
export MAX_ROUTING_LAYER = met5
