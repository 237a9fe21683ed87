1e78302947bd4c60551e4ab2509113b63773b3a5afe3b8475d653fb4059b5466  final.def
e266362ff90a9d40b5d7d3eafeb6929dbe5af89c8cc6de4c2bfa9260c107aa23  final.gds
