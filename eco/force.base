2de63f1cc6bfa709c99a89bff919657dd6d4a9bea80147573677394cb6652a07  build/kiewa_trg/final.def
