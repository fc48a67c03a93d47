# written by flow/tile/eco_frozen.py from the tile ECO's list of removed cells
[frozen]
start = "build/pnr/mtb_tile/6_final.def"
keep = ["pins", "outline", "placement"]
except = [
    "_29148_",
    "_29149_",
    "_29151_",
    "_29152_",
    "_29154_",
    "_29155_",
    "_29157_",
    "_29158_",
    "_29159_",
    "_29160_",
    "_29161_",
    "_29162_",
    "_29163_",
    "_29164_",
    "_29165_",
    "_29167_",
    "_29168_",
    "_29169_",
    "_29171_",
    "_29172_",
    "_29174_",
    "_29175_",
    "_29176_",
    "_29178_",
    "_29179_",
    "_29180_",
    "_29181_",
    "_29182_",
    "_29183_",
    "_29184_",
    "_29185_",
    "_29186_",
    "_29187_",
    "_29188_",
    "_29189_",
    "_29190_",
    "_29191_",
    "_29192_",
    "_29193_",
    "_29194_",
    "_29195_",
    "_29196_",
    "_29200_",
    "_29201_",
    "_29202_",
    "_29203_",
    "_29204_",
    "_29205_",
    "_29206_",
    "_29207_",
    "_29208_",
    "_29209_",
    "_29210_",
    "_29211_",
    "_29212_",
    "_29213_",
    "_29214_",
    "_29215_",
    "_29216_",
    "_29217_",
    "_29218_",
    "_29219_",
    "_29220_",
    "_29221_",
    "_29222_",
    "_29223_",
    "_29224_",
    "_29225_",
    "_29226_",
    "_29227_",
    "_29228_",
    "_29229_",
    "_29230_",
    "_29231_",
    "_29232_",
    "_29233_",
    "_29234_",
    "_29235_",
    "_29236_",
    "_29237_",
    "_29238_",
    "_29239_",
    "_29240_",
    "_29241_",
    "_29242_",
    "_29243_",
    "_29244_",
    "_29245_",
    "_29246_",
    "_29247_",
    "_29248_",
    "_29249_",
    "_29250_",
    "_29251_",
    "_29252_",
    "_29253_",
    "_29254_",
    "_29255_",
    "_29256_",
    "_29257_",
    "_29258_",
    "_29259_",
    "_29260_",
    "_29261_",
    "_29262_",
    "_29263_",
    "_29264_",
    "_29265_",
    "_29266_",
    "_29267_",
    "_29268_",
    "_29269_",
    "_29270_",
    "_29271_",
    "_29272_",
    "_29273_",
    "_29274_",
    "_29275_",
    "_29276_",
    "_29277_",
    "_29278_",
    "_29279_",
    "_29280_",
    "_29281_",
    "_29282_",
    "_29283_",
    "_29284_",
    "_29285_",
    "_29286_",
    "_29287_",
    "_29288_",
    "_29289_",
    "_29290_",
    "_29291_",
    "_29292_",
    "_29293_",
    "_29294_",
    "_29295_",
    "_29296_",
    "_29297_",
    "_29298_",
    "_29299_",
    "_29300_",
    "_29301_",
    "_29302_",
    "_29303_",
    "_29304_",
    "_29305_",
    "_29306_",
    "_29307_",
    "_29308_",
    "_29309_",
    "_29310_",
    "_29311_",
    "_29312_",
    "_29313_",
    "_29314_",
    "_29315_",
    "_29316_",
    "_29317_",
    "_29318_",
    "_29319_",
    "_29320_",
    "_29321_",
    "_29322_",
    "_29323_",
    "_29324_",
    "_29325_",
    "_29326_",
    "_29327_",
    "_29328_",
    "_29329_",
    "_29330_",
    "_29331_",
    "_29332_",
    "_29333_",
    "_29334_",
    "_29335_",
    "_29336_",
    "_29337_",
    "_29338_",
    "_29339_",
    "_29340_",
    "_29341_",
    "_29342_",
    "_29343_",
    "_29344_",
    "_29345_",
    "_29346_",
    "_29347_",
    "_29348_",
    "_29349_",
    "_29350_",
    "_29351_",
    "_29352_",
    "_29353_",
    "_29354_",
    "_29355_",
    "_29356_",
    "_29357_",
    "_29358_",
    "_29359_",
    "_29360_",
    "_29361_",
    "_29362_",
    "_29363_",
    "_29364_",
    "_29365_",
    "_29366_",
    "_29367_",
    "_29368_",
    "_29369_",
    "_29370_",
    "_29371_",
    "_29372_",
    "_29373_",
    "_29374_",
    "_29375_",
    "_29376_",
    "_29377_",
    "_29378_",
    "_29379_",
    "_29380_",
    "_29381_",
    "_29382_",
    "_29383_",
    "_29384_",
    "_29385_",
    "_29386_",
    "_29387_",
    "_29388_",
    "_29389_",
    "_29390_",
    "_29391_",
    "_29392_",
    "_29393_",
    "_29394_",
    "_29395_",
    "_29396_",
    "_29397_",
    "_29398_",
    "_29399_",
    "_29400_",
    "_29401_",
    "_29402_",
    "_29403_",
    "_29404_",
    "_29405_",
    "_29406_",
    "_29407_",
    "_29408_",
    "_29409_",
    "_29410_",
    "_29411_",
    "_29412_",
    "_29413_",
    "_29414_",
    "_29415_",
    "_29416_",
    "_29417_",
    "_29418_",
    "rebuffer873",
    "rebuffer874",
    "rebuffer875",
    "rebuffer879",
    "rebuffer911",
    "rebuffer912",
    "rebuffer913",
    "rebuffer914",
    "rebuffer915",
    "rebuffer916",
    "rebuffer917",
    "rebuffer918",
    "rebuffer967",
    "rebuffer968",
    "rebuffer969",
]
reason = "the 276 gates that fed only the ring node's old read path are swept as dead once the read data registers take their new cones; every other start cell keeps its place, and the fillers that gave their sites to the new cells are not compared"
