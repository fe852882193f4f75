include = "signoff/gigha_pur.base.toml"
