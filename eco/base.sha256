1e78302947bd4c60551e4ab2509113b63773b3a5afe3b8475d653fb4059b5466  flow/final.def
c52fd53041677bcc981c32302b3acda02e0d4ada8ed5b4a81bdd49628c3175eb  synth/lsv.v
