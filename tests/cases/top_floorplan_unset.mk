# Top settings without a top routing layer

export DIE_AREA = 0 0 3200 2000
export CORE_AREA = 10.12 10.88 3189.64 1988.32
export READ_CHANNEL_DENSITY = 15
