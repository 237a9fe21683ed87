1cdad37590579fcf39cea1099b62a2bdf962959c2ba1fdcd2dbf7bd83f6c389c  flow/final.def
d820c12f5318de4e56f9410218a8120f07e7e5572e7225c46d77df71a4057764  synth/lsv.v
b353393fc05edc66c5efee78360e36652af484f1f321ed972ecde323e9085fa8  flow/final.v
