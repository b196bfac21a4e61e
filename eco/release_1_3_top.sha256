3320046f91890e59a91a1b1131ef1ce92807ba8047ff0f5d315678f33f36afe8  build/top/final.def
