# ----------------------------------------------------------------------------
# njombe_rdc_eco.frozen.toml  Frozen-check exceptions of the top's ECO
# ----------------------------------------------------------------------------

# Written by scripts/frozen_except.py from build/njombe_rdc_eco/reports/eco_changes.txt: 178
# removed cells, 2 new registers and 0 moved or resized cells.
# Write it again after any change of the ECO, and do not edit it by hand.

[frozen]
except = [
    "_37787_",
    "_37788_",
    "_37789_",
    "_37790_",
    "_37791_",
    "_37792_",
    "_37793_",
    "_37794_",
    "_40134_",
    "_40135_",
    "_40136_",
    "_40137_",
    "_40138_",
    "_40139_",
    "_40140_",
    "_40141_",
    "_40142_",
    "_40143_",
    "_40144_",
    "_40145_",
    "_40146_",
    "_40147_",
    "_40148_",
    "_40149_",
    "_40150_",
    "_40151_",
    "_40152_",
    "_40153_",
    "_40154_",
    "_40155_",
    "_40156_",
    "_40157_",
    "_40158_",
    "_40159_",
    "_40160_",
    "_40161_",
    "_40162_",
    "_40163_",
    "_40164_",
    "_40165_",
    "_40166_",
    "_40167_",
    "_40168_",
    "_40169_",
    "_40170_",
    "_40171_",
    "_40172_",
    "_40173_",
    "_40174_",
    "_40175_",
    "_40176_",
    "_40177_",
    "_40178_",
    "_40179_",
    "_40180_",
    "_40181_",
    "_40182_",
    "_40183_",
    "_40184_",
    "_40185_",
    "_40186_",
    "_40187_",
    "_40188_",
    "_40189_",
    "_40190_",
    "_40191_",
    "_40192_",
    "_40193_",
    "_40194_",
    "_40195_",
    "_40196_",
    "_40197_",
    "_40198_",
    "_40199_",
    "_40200_",
    "_40201_",
    "_40202_",
    "_40203_",
    "_40204_",
    "_40205_",
    "_40206_",
    "_40207_",
    "_40208_",
    "_40209_",
    "_40210_",
    "_40211_",
    "_40212_",
    "_40213_",
    "_40214_",
    "_40215_",
    "_40216_",
    "_40217_",
    "_40218_",
    "_40219_",
    "_40220_",
    "_40221_",
    "_40222_",
    "_40223_",
    "_40224_",
    "_40225_",
    "_40226_",
    "_40227_",
    "_40228_",
    "_40229_",
    "_40230_",
    "_40231_",
    "_40232_",
    "_40233_",
    "_40234_",
    "_40235_",
    "_40236_",
    "_40237_",
    "_40238_",
    "_40239_",
    "_40240_",
    "_40241_",
    "_40242_",
    "_40243_",
    "_40244_",
    "_40245_",
    "_40246_",
    "_40247_",
    "_40248_",
    "_40249_",
    "_40250_",
    "_40251_",
    "_40252_",
    "_40253_",
    "_40254_",
    "_40255_",
    "_40256_",
    "_40257_",
    "_40258_",
    "_40259_",
    "_40260_",
    "_40261_",
    "_53699_",
    "_53700_",
    "_53714_",
    "_53715_",
    "_53721_",
    "_53727_",
    "_53734_",
    "_54149_",
    "_54150_",
    "_54151_",
    "_54152_",
    "_54178_",
    "_54186_",
    "_54194_",
    "_54239_",
    "_54254_",
    "_54309_",
    "_54318_",
    "_54319_",
    "_54320_",
    "_54321_",
    "_54322_",
    "_54323_",
    "_54324_",
    "_54325_",
    "_54326_",
    "_54327_",
    "_54328_",
    "_54329_",
    "_54331_",
    "_54332_",
    "_54335_",
    "_54349_",
    "_54350_",
    "_54351_",
    "_54352_",
    "_54353_",
    "_54355_",
    "_54356_",
    "_54357_",
    "_54358_",
    "load_slew36603",
    "u_gather.entry_lost$_DFF_P_",
    "u_gather.record_lost$_DFFE_PP_",
]
